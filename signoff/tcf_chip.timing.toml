# modes, main one first

[[mode]]
name = "func"
sdc = ["constraints/tcf_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcf_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tcf_chip_bist.sdc"]

# the kit corners, with the kit's own Liberty views: standard cells and
# banks from the folders that [vars] names, and the pad ring's cells for a
# 3.3 V i/o supply

[[corner]]
name = "slow_1p08V_125C"
lib = "$cells/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$cells/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# shift keeps the functional port budgets

[[timing.port]]
name = "samp_d*"
modes = ["shift"]
input_ns = [1.5, 4.5]

[[timing.port]]
name = "rec_d*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rec_valid"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 25.0]

# board load of the shared spi line and of the tester

[[timing.port]]
name = "spi_miso"
load_ff = 5000

# scan ports, half the period of their chain's clock each way

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]
load_ff = 5000

# board loads beyond the output pads' own Liberty limits

[[timing.macro_pin]]
name = ["u_pad_rec_d_*/pad", "u_pad_rec_valid/pad", "u_pad_rec_clk/pad"]
reason = "the record bus drives 10 pF of board load, above the 2.6 pF max_capacitance of sg13g2_IOPadOut30mA and inside its delay tables, which reach 30 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the shared spi line and the tester take 5 pF, above the 2.2 pF max_capacitance of the 16 mA pads and inside their delay tables, which reach 10 and 15 pF"

# asynchronous fifos: Gray pointers, reset handshake flags and words

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_sample_fifo.*", "u_core.u_drain.u_record_fifo.*"]
to = ["u_core.u_capture.u_sample_fifo.u_write_pointer_sync*sync_meta", "u_core.u_capture.u_sample_fifo.u_read_pointer_sync*sync_meta", "u_core.u_drain.u_record_fifo.u_write_pointer_sync*sync_meta", "u_core.u_drain.u_record_fifo.u_read_pointer_sync*sync_meta"]
reason = "Gray-coded fifo pointers, one bit changing per push or pop, each into its own tcf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.u_sample_fifo.*", "u_core.u_drain.*"]
to = ["u_core.u_capture.u_sample_fifo.u_write_state_sync*sync_meta", "u_core.u_capture.u_sample_fifo.u_read_state_sync*sync_meta", "u_core.u_drain.u_record_fifo.u_write_state_sync*sync_meta", "u_core.u_drain.u_record_fifo.u_read_state_sync*sync_meta"]
reason = "pend and acknowledge flags of the fifo reset handshake, levels held until the partner half answers, each into a tcf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_sample_fifo.g_slot*entry", "u_core.u_drain.u_record_fifo.g_slot*entry"]
reason = "fifo words, written before the pointer that shows them and taken only behind the synchronized write pointer"

# spi request handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_regs.u_request_sync*sync_meta", "u_core.u_spi.u_ack_sync*sync_meta"]
reason = "request and answer toggles of the spi handshake, each into a tcf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.*req_write", "u_core.*req_addr", "u_core.*req_wdata", "u_core.*rdata"]
reason = "the held command, captured in the core only after the synchronized toggle changes, and the read data, loaded on the spi side only when the synchronized answer matches the request"

# reset pads

[[crossing]]
scheme = "reset"
from = ["rst_n", "io_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through tcf_reset_sync in each domain; the shift mode holds both pads high by case analysis"
