kind = "block"
kit = "ihp-sg13g2"

# planned size corrected after the first synthesis to about 15,000 cells at the
# largest deskew depth; the ceiling is twice that, since synthesis settings alone
# move the count by half
cells = 30000

[limits]
# 2% per rail at 1.25 times the power-virus power; static drop is linear in current, so 1.6% at the virus power
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"

[decks]
density = true

# clocks: 3% of the period for setup, 50 ps for hold

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "samp_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rec_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# sample bus: 4.5 ns max and 1.5 ns min to its forwarded clock

[[timing.port]]
name = "samp_d*"
modes = ["func", "bist"]
input_ns = [1.5, 4.5]
against = "pin"

# record bus: 4.0 ns into 10 pF, zero hold at the receiver

[[timing.port]]
name = "rec_*"
load_ff = 10000

[[timing.port]]
name = "rec_d*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "rec_valid"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
against = "pin"

# spi: half the spi period each way

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
against = "pin"

# throughput and the power-virus load, from FIGURE lines of the run test=virus

[[goal]]
figure = "bench_accept_pct"
min = 100.0

[[goal]]
figure = "bench_drain_clocks_per_record"
max = 8.0

[[goal]]
figure = "bench_records_per_word"
min = 2.0

# outline fixed at RTL freeze from 52% utilization: die 4,435.00 by 1,319.22 um

[[goal]]
figure = "die_area_um2"
min = 5850000.0
max = 5851500.0
