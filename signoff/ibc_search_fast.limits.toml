# IBC search engine, 1.2 GHz grade on the compact outline: limits of the specification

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

# core clock of the 1.2 GHz grade: 4K72 (146,880 superblocks/s) at
# 8,000 cycles per superblock, with the same 2% for frame overhead
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# west streams and east result link: the neighbours' budgets are absolute
# (their clock-to-output and wire), so they stay as at 1.0 GHz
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

# macro power estimates at 1.0 GHz (6 and 4 mW) scaled with the clock;
# the SRAM views have no characterized power
[power]
macro_mw.fakeram7_256x256 = 7.2
macro_mw.fakeram7_2048x39 = 4.8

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
