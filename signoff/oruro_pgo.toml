# ---------------------------------------------------------------------------
# oruro_pgo.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/oruro_pgo.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit also ships an empty blackbox view of this macro, so the model is named.
[[macro]]
name  = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q", "u_csr.ack", "u_csr.ready"]
reason = "CSR handshake levels: request into clk, acknowledge and core-ready into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.write_q", "u_ring_node.addr_q", "u_ring_node.wdata_q", "u_csr.rdata_q", "u_csr.err_q"]
reason = "handshake data held stable while its request or acknowledge level is high"

# ---------------------------------------------------------------- implementation
[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/place/place.def"
