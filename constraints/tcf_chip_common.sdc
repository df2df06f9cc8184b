create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name samp_clk -period $samp_period [get_ports samp_clk]
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# rec_clk is samp_clk forwarded in phase through its tree and pad, and the
# receiver takes each byte on the next rising edge
create_generated_clock -name rec_clk -source [get_ports samp_clk] -divide_by 1 [get_ports rec_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $samp_period}] [get_clocks {samp_clk rec_clk}]
set_clock_uncertainty -setup [expr {0.03 * $spi_period}] [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set board_load 10.0
set bus_load 5.0
set_input_transition 0.5 [all_inputs]

# sample bus
set_input_delay -clock samp_clk -max 4.5 [get_ports {samp_d[*]}]
set_input_delay -clock samp_clk -min 1.5 [get_ports {samp_d[*]}]

# record bus
set_output_delay -clock rec_clk -max 4.0 [get_ports {rec_d[*] rec_valid}]
set_output_delay -clock rec_clk -min 0.0 [get_ports {rec_d[*] rec_valid}]
set_load $board_load [get_ports {rec_d[*] rec_valid rec_clk}]

# the forwarded clock pin carries no data path; a zero delay against its master
# only keeps check_setup from listing it as unconstrained
set_output_delay -clock samp_clk 0.0 [get_ports rec_clk]

# spi
set_input_delay -clock spi_sclk -max [expr {0.5 * $spi_period}] [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max [expr {0.5 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_load $bus_load [get_ports spi_miso]

# the pad enable follows spi_cs_n through logic alone; it must turn on before
# the first data bit that the master reads, sixteen edges into the frame, and
# off within the minimum spi_cs_n high time of one period, so that two parts
# never drive the shared line at once. The bound counts from the launching
# edge, so it is that period plus both half-period port budgets.
set_max_delay [expr {2.0 * $spi_period}] -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso]

# scan, half the period of the chain's clock each way
set_input_delay -clock core_clk -max [expr {0.5 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay -clock samp_clk -max [expr {0.5 * $samp_period}] [get_ports {scan_in[3]}]
set_input_delay -clock samp_clk -min 0.0 [get_ports {scan_in[3]}]
set_input_delay -clock spi_sclk -max [expr {0.5 * $spi_period}] [get_ports {scan_in[4]}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {scan_in[4]}]
set_output_delay -clock core_clk -max [expr {0.5 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay -clock samp_clk -max [expr {0.5 * $samp_period}] [get_ports {scan_out[3]}]
set_output_delay -clock samp_clk -min 0.0 [get_ports {scan_out[3]}]
set_output_delay -clock spi_sclk -max [expr {0.5 * $spi_period}] [get_ports {scan_out[4]}]
set_output_delay -clock spi_sclk -min 0.0 [get_ports {scan_out[4]}]
set_load $bus_load [get_ports {scan_out[*]}]

# resets
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock samp_clk 0.0 [get_ports io_rst_n]

# rst_n is asserted asynchronously and released through the synchronizers of
# core_clk and spi_sclk, so its pad path only needs to reach them within one
# core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# removal against either clock is meaningless for an asynchronous pad
set_false_path -hold -from [get_ports rst_n]

# io_rst_n is asserted asynchronously and released through the samp_clk
# synchronizer, so its pad path only needs to reach it within one samp period
set_max_delay -ignore_clock_latency $samp_period -from [get_ports io_rst_n]
# removal against samp_clk is meaningless for an asynchronous pad
set_false_path -hold -from [get_ports io_rst_n]

# every crossing below is held to the period of the faster of its two clocks,
# counted without clock latency, so a Gray pointer never shows two codes at once
# at its synchronizer, and a held word or a fifo word settles before the
# synchronized flag or pointer that selects it can arrive
set fast_bound [expr {min($core_period, $samp_period)}]
set spi_bound [expr {min($core_period, $spi_period)}]

# synthesis renames register cells, so they are found by the nets they drive
proc registers_driving {nets} {
  get_cells -of_objects [get_pins -of_objects [get_nets $nets] -filter "direction == output"]
}

proc data_inputs {registers} {
  get_pins -of_objects $registers -filter "lib_pin_name == D"
}

# sample fifo, written on samp_clk and read on core_clk
set sample_fifo u_core.u_capture.u_sample_fifo
set sample_to_core [data_inputs [registers_driving [list $sample_fifo.u_write_pointer_sync*sync_meta* $sample_fifo.u_write_state_sync*sync_meta*]]]
set sample_to_samp [data_inputs [registers_driving [list $sample_fifo.u_read_pointer_sync*sync_meta* $sample_fifo.u_read_state_sync*sync_meta*]]]
set sample_words [registers_driving $sample_fifo.g_slot*entry*]

# gray write pointer and reset handshake flags of the sample fifo
set_max_delay -ignore_clock_latency $fast_bound -from [get_clocks samp_clk] -to $sample_to_core
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks samp_clk] -to $sample_to_core

# gray read pointer and reset handshake flags of the sample fifo
set_max_delay -ignore_clock_latency $fast_bound -from [get_clocks core_clk] -to $sample_to_samp
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks core_clk] -to $sample_to_samp

# sample words, read only behind the synchronized write pointer
set_max_delay -ignore_clock_latency $fast_bound -from $sample_words -to [get_clocks core_clk]
# no hold check across the asynchronous boundary
set_false_path -hold -from $sample_words -to [get_clocks core_clk]

# record fifo, written on core_clk and read on samp_clk
set record_fifo u_core.u_drain.u_record_fifo
set record_to_samp [data_inputs [registers_driving [list $record_fifo.u_write_pointer_sync*sync_meta* $record_fifo.u_write_state_sync*sync_meta*]]]
set record_to_core [data_inputs [registers_driving [list $record_fifo.u_read_pointer_sync*sync_meta* $record_fifo.u_read_state_sync*sync_meta*]]]
set record_words [registers_driving $record_fifo.g_slot*entry*]

# gray write pointer and reset handshake flags of the record fifo
set_max_delay -ignore_clock_latency $fast_bound -from [get_clocks core_clk] -to $record_to_samp
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks core_clk] -to $record_to_samp

# gray read pointer and reset handshake flags of the record fifo
set_max_delay -ignore_clock_latency $fast_bound -from [get_clocks samp_clk] -to $record_to_core
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks samp_clk] -to $record_to_core

# record words, read only behind the synchronized write pointer
set_max_delay -ignore_clock_latency $fast_bound -from $record_words -to [get_clocks samp_clk]
# no hold check across the asynchronous boundary
set_false_path -hold -from $record_words -to [get_clocks samp_clk]

# spi request, a toggle with its command held until the core answers
set request_sync [data_inputs [registers_driving u_core.u_regs.u_request_sync*sync_meta*]]
set request_capture [data_inputs [registers_driving [list u_core.u_regs.request_write u_core.u_regs.request_addr* u_core.u_regs.request_data*]]]
set answer_sync [data_inputs [registers_driving u_core.u_spi.u_ack_sync*sync_meta*]]
set answer_data [registers_driving u_core.reg_rdata*]

# request toggle into the core synchronizer
set_max_delay -ignore_clock_latency $spi_bound -from [get_clocks spi_sclk] -to $request_sync
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks spi_sclk] -to $request_sync

# held command, captured in the core only once the synchronized toggle has changed
set_max_delay -ignore_clock_latency $spi_bound -from [get_clocks spi_sclk] -to $request_capture
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks spi_sclk] -to $request_capture

# answer toggle into the spi synchronizer
set_max_delay -ignore_clock_latency $spi_bound -from [get_clocks core_clk] -to $answer_sync
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks core_clk] -to $answer_sync

# read data, taken only when the synchronized answer matches the request
set_max_delay -ignore_clock_latency $spi_bound -from $answer_data -to [get_clocks spi_sclk]
# no hold check across the asynchronous boundary
set_false_path -hold -from $answer_data -to [get_clocks spi_sclk]
