kind = "block"
kit = "ihp-sg13g2"

# twice the planned size, which trial synthesis corrected from 31,000 to
# about 10,300 cells at the largest accepted FIFO depth
cells = 20600

[limits]
# 2% of the supply at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 7.5188

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.5188
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["bus_clk", "sys_clk", "line_clk"]
modes = ["func", "bist"]
period_ns = 12.8601
uncertainty_ns = [0.05, 0.3858]

[[timing.clock]]
name = ["spi_clk", "spi_sck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# system bus
[[timing.port]]
name = ["sys_fp", "sys_a_data", "sys_b_data"]
modes = ["func", "bist"]
input_ns = [1.0, 5.8]
driver = "sg13g2_buf_4"
against = "pin"

# line bus
[[timing.port]]
name = ["line_fp", "line_a_data", "line_b_data"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.1]
load_ff = 8000
against = "pin"

# spi
[[timing.port]]
name = ["spi_csn", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 24.0]
load_ff = 8000
against = "pin"

# scan shift, tester strobes at 30% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 8000
against = "pin"

# every other port: board driver and load only
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 8000
against = "pin"

# sustained throughput across a mixed-order commit
[[goal]]
figure = "bench_throughput_permille"
min = 1000

# frame pulse in to frame pulse out, one row plus at most 32 bus cycles
[[goal]]
figure = "bench_max_fp_latency_cycles"
max = 1112

[[goal]]
figure = "bench_min_fp_latency_cycles"
min = 1080

# the same offset whatever the core clock phase
[[goal]]
figure = "fp_latency_spread_cycles"
value = "bench_max_fp_latency_cycles - bench_min_fp_latency_cycles"
max = 0

# outline at RTL freeze: the pad ring sets the die, 16 sites of 80 um a side
# and 320 um of corner, pad and seal ring at each end
[[goal]]
figure = "die_area_um2"
max = 3686400
