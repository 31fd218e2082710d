# IBC search engine, four-lane derivative of the low-power 1.0 GHz
# product: limits of the specification

kind = "block"
kit = "asap7"

# planned size about 50,000 instances; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# configuration ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west streams and east result link
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# macro power estimates; the SRAM views have no characterized power
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_2048x39 = 4.0

# 4K60 throughput: 8,000 cycles per 64x64 superblock
[[goal]]
figure = "bench_sb_cycles"
max = 8000

# the derivative is built with four lanes
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# each lane scores a candidate in nearly every read cycle
[[goal]]
figure = "candidates_per_lane"
value = "bench_sb_candidates / bench_lanes"
min = 7500

# four lanes: at least 30,000 scored candidates per superblock
[[goal]]
figure = "bench_sb_candidates"
min = 30000

# predicted vector to its cost, without contention
[[goal]]
figure = "bench_pv_latency_cycles"
max = 12

# no larger than the outline of the first release: 280.80 um square die
[[goal]]
figure = "die_area_um2"
max = 78849

# workload power at the typical corner, with the macro estimates above,
# within the product's envelope; the SRAM part of it is an estimate, since
# their views are not characterized
[[goal]]
figure = "power_mw"
max = 116.0

# the same workload's power outside the macros, which the cell views
# characterize: no more than the three-lane product of release 1.3
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.0

# setup margin at the slow corner kept for later metal-only changes
[[goal]]
figure = "setup_slack_ns"
min = 0.030
