# the set arc of the sample fifo's write pend register 40 times slower, so
# that the assertion of io_rst_n reaches the flag's core synchronizer some
# 9 ns later, more than a core_clk period after the pointer, as in a layout
# whose reset tree or flag wire is that much longer
set flag_input [meta_inputs {u_core.u_capture.u_sample_fifo.u_write_state_sync.g_bit\[1\].sync_meta}]
set flag_register [get_fanin -to $flag_input -startpoints_only -only_cells]
set_timing_derate -late -cell_delay 40.0 $flag_register
puts "case: late cell delay derate of 40 on [get_full_name $flag_register]"
