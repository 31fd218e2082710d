include = "signoff/ibc_search.limits.toml"
design = "design.json"

[files]
synth = "build/ibc_search/synth/ibc_search.v"
def = "build/ibc_search/final/ibc_search.def"
gds = "build/ibc_search/final/ibc_search.gds"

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
reason = "request of the four-phase handshake, held high until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q*"]
reason = "the shadow holds still while the request is high, and the pending registers load only on the synchronized request"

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
reason = "asynchronous reset inputs, each taken by a two-stage synchronizer on its own clock"

# inputs that nothing reads
[[allow]]
what = "unread_input"
names = ["src_first"]
reason = "the interface description marks src_first as not used for control"
