# IBC search engine, low-power base of the 1.0 GHz product on the compact
# outline: limits of the specification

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

# each lane scores a candidate in nearly every read cycle
[[goal]]
figure = "candidates_per_lane"
value = "bench_sb_candidates / bench_lanes"
min = 7500

# predicted vector to its cost, without contention
[[goal]]
figure = "bench_pv_latency_cycles"
max = 12

# the compact outline: 254.88 um square die
[[goal]]
figure = "die_area_um2"
max = 64964

# workload power at the typical corner, with the macro estimates above; the
# SRAM part of it is an estimate, since their views are not characterized
[[goal]]
figure = "power_mw"
max = 116.0

# the same workload's power outside the macros, which the cell views
# characterize
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.0

# setup margin at the slow corner kept for later metal-only changes
[[goal]]
figure = "setup_slack_ns"
min = 0.030
