set core_period 7.5
set samp_period 10.0

# the assertion of rst_n and io_rst_n, timed through the preset and clear
# arcs, which the mode constraints leave untimed. Only make check-reset-spread
# reads this file, and it sets sta_preset_clear_arcs_enabled.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name samp_clk -period $samp_period [get_ports samp_clk]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_input_transition 0.5 [all_inputs]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]

# each reset falls at time zero at its pad, so that its arrivals at two
# synchronizers compare directly
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock samp_clk 0.0 [get_ports io_rst_n]

# A fifo half that is reset sets its pend flag and clears its Gray pointer
# while the partner half runs. The partner takes the pointer one register
# later than the flag, so it never acts on a partly cleared pointer as long
# as the flag reaches its synchronizer within one partner period of the
# earliest pointer bit, less the partner's setup uncertainty, the flag flop's
# setup time and the pointer flop's hold time. Each arrival counts against
# the clock arrival at its own flop.
set reset_spread_uncertainty 0.03

# fifo, reset port, partner clock, flag synchronizer bit, pointer synchronizer
set reset_spread_pairs {
  {sample_write u_core.u_capture.u_sample_fifo io_rst_n core_clk u_write_state_sync u_write_pointer_sync}
  {sample_read u_core.u_capture.u_sample_fifo rst_n samp_clk u_read_state_sync u_read_pointer_sync}
  {record_write u_core.u_drain.u_record_fifo rst_n samp_clk u_write_state_sync u_write_pointer_sync}
  {record_read u_core.u_drain.u_record_fifo io_rst_n core_clk u_read_state_sync u_read_pointer_sync}
}
