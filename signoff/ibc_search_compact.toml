include = "signoff/ibc_search_compact.limits.toml"
design = "design.json"

# The derivative is synthesized on the updated kit, so its own netlist is
# the reference of the equivalence check.
[files]
synth = "build/ibc_search_compact/synth/ibc_search.v"
def = "build/ibc_search_compact/final/ibc_search.def"
gds = "build/ibc_search_compact/final/ibc_search.gds"

# The updated kit adds 8% of wire capacitance on M1 to M5 and 5% on M6 and
# M7, in extraction rules that make scales from the kit's
[[corner]]
name = "SS"
role = "slow"
rcx = "build/ibc_search_compact/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/ibc_search_compact/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/ibc_search_compact/rcx_patterns.rules"

# The pins keep the baseline's edges and order
[frozen]
start = "build/ibc_search/final/ibc_search.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps the baseline's interface, so that an encoder core takes either block"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

# the constraints read the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/ibc_search.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ibc_search.sdc"]

# scan flip-flops and chains are put in by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flip-flops after the floorplan and stitches the chains after global placement, and the RTL ties scan_out low"

# configuration handshake from ring_clk into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q*"]
reason = "request of the four-phase handshake, held high until the synchronized acknowledge or cleared by the ring's reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q*"]
reason = "the pending registers load only on the synchronized request, and only once the core has seen ring_rst_n high since its own reset, and a ring reset of the minimum length clears the request before ring_rst_n rises, so every request that the core acts on was raised by a load that wrote the shadow, which then holds still until the acknowledge"

# handshake and status from clk into ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_q*"]
reason = "acknowledge of the four-phase handshake, held high until the synchronized request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.taken_gray_q*"]
reason = "taken tag in Gray code, of which one bit changes at each tile start"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-stage synchronizer on its own clock, and ring_rst_n also by one on clk, after which the core acts on the ring's request"

# inputs that nothing reads
[[allow]]
what = "unread_input"
names = ["src_first"]
reason = "the interface description marks src_first as not used for control"

# Static drop: the workload's power, fed at the bumps that the integration
# notes assume (16 um bumps, each rail on its own 50 um grid fixed to the
# die origin, staggered), three points a bump along its M9 strap. The
# lists are printed by scripts/bump_points.py --core 4.32 250.56.
[power]
mode = "func"
sources.VDD = [["M9", 21.82, 9.32], ["M9", 21.82, 15.32], ["M9", 21.82, 53.32], ["M9", 21.82, 59.32], ["M9", 21.82, 65.32], ["M9", 21.82, 103.32], ["M9", 21.82, 109.32], ["M9", 21.82, 115.32], ["M9", 21.82, 153.32], ["M9", 21.82, 159.32], ["M9", 21.82, 165.32], ["M9", 21.82, 203.32], ["M9", 21.82, 209.32], ["M9", 21.82, 215.32], ["M9", 71.82, 9.32], ["M9", 71.82, 15.32], ["M9", 71.82, 53.32], ["M9", 71.82, 59.32], ["M9", 71.82, 65.32], ["M9", 71.82, 103.32], ["M9", 71.82, 109.32], ["M9", 71.82, 115.32], ["M9", 71.82, 153.32], ["M9", 71.82, 159.32], ["M9", 71.82, 165.32], ["M9", 71.82, 203.32], ["M9", 71.82, 209.32], ["M9", 71.82, 215.32], ["M9", 121.82, 9.32], ["M9", 121.82, 15.32], ["M9", 121.82, 53.32], ["M9", 121.82, 59.32], ["M9", 121.82, 65.32], ["M9", 121.82, 103.32], ["M9", 121.82, 109.32], ["M9", 121.82, 115.32], ["M9", 121.82, 153.32], ["M9", 121.82, 159.32], ["M9", 121.82, 165.32], ["M9", 121.82, 203.32], ["M9", 121.82, 209.32], ["M9", 121.82, 215.32], ["M9", 171.82, 9.32], ["M9", 171.82, 15.32], ["M9", 171.82, 53.32], ["M9", 171.82, 59.32], ["M9", 171.82, 65.32], ["M9", 171.82, 103.32], ["M9", 171.82, 109.32], ["M9", 171.82, 115.32], ["M9", 171.82, 153.32], ["M9", 171.82, 159.32], ["M9", 171.82, 165.32], ["M9", 171.82, 203.32], ["M9", 171.82, 209.32], ["M9", 171.82, 215.32], ["M9", 221.82, 9.32], ["M9", 221.82, 15.32], ["M9", 221.82, 53.32], ["M9", 221.82, 59.32], ["M9", 221.82, 65.32], ["M9", 221.82, 103.32], ["M9", 221.82, 109.32], ["M9", 221.82, 115.32], ["M9", 221.82, 153.32], ["M9", 221.82, 159.32], ["M9", 221.82, 165.32], ["M9", 221.82, 203.32], ["M9", 221.82, 209.32], ["M9", 221.82, 215.32]]
sources.VSS = [["M9", 34.32, 28.32], ["M9", 34.32, 34.32], ["M9", 34.32, 40.32], ["M9", 34.32, 78.32], ["M9", 34.32, 84.32], ["M9", 34.32, 90.32], ["M9", 34.32, 128.32], ["M9", 34.32, 134.32], ["M9", 34.32, 140.32], ["M9", 34.32, 178.32], ["M9", 34.32, 184.32], ["M9", 34.32, 190.32], ["M9", 34.32, 228.32], ["M9", 34.32, 234.32], ["M9", 34.32, 240.32], ["M9", 84.32, 28.32], ["M9", 84.32, 34.32], ["M9", 84.32, 40.32], ["M9", 84.32, 78.32], ["M9", 84.32, 84.32], ["M9", 84.32, 90.32], ["M9", 84.32, 128.32], ["M9", 84.32, 134.32], ["M9", 84.32, 140.32], ["M9", 84.32, 178.32], ["M9", 84.32, 184.32], ["M9", 84.32, 190.32], ["M9", 84.32, 228.32], ["M9", 84.32, 234.32], ["M9", 84.32, 240.32], ["M9", 134.32, 28.32], ["M9", 134.32, 34.32], ["M9", 134.32, 40.32], ["M9", 134.32, 78.32], ["M9", 134.32, 84.32], ["M9", 134.32, 90.32], ["M9", 134.32, 128.32], ["M9", 134.32, 134.32], ["M9", 134.32, 140.32], ["M9", 134.32, 178.32], ["M9", 134.32, 184.32], ["M9", 134.32, 190.32], ["M9", 134.32, 228.32], ["M9", 134.32, 234.32], ["M9", 134.32, 240.32], ["M9", 184.32, 28.32], ["M9", 184.32, 34.32], ["M9", 184.32, 40.32], ["M9", 184.32, 78.32], ["M9", 184.32, 84.32], ["M9", 184.32, 90.32], ["M9", 184.32, 128.32], ["M9", 184.32, 134.32], ["M9", 184.32, 140.32], ["M9", 184.32, 178.32], ["M9", 184.32, 184.32], ["M9", 184.32, 190.32], ["M9", 184.32, 228.32], ["M9", 184.32, 234.32], ["M9", 184.32, 240.32], ["M9", 234.32, 28.32], ["M9", 234.32, 34.32], ["M9", 234.32, 40.32], ["M9", 234.32, 78.32], ["M9", 234.32, 84.32], ["M9", 234.32, 90.32], ["M9", 234.32, 128.32], ["M9", 234.32, 134.32], ["M9", 234.32, 140.32], ["M9", 234.32, 178.32], ["M9", 234.32, 184.32], ["M9", 234.32, 190.32], ["M9", 234.32, 228.32], ["M9", 234.32, 234.32], ["M9", 234.32, 240.32]]
