# ---------------------------------------------------------------------------
# oruro_pgo.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/oruro_pgo.limits.toml"
design  = "design.json"

# Every tool's time-out is raised ten times, for the mutants' equivalence
# proofs, which end undecided at the default on a design of this size.
patience = 10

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

# ---------------------------------------------------------------- fixed AXI fields
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arid", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awid", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst"]
reason = "every transfer is an INCR burst of at most 16 beats of 16 bytes at a 16-byte aligned address, with ID 0 for reads and 1 for writes, so these AXI fields are fixed"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid", "m_axi_rid"]
reason = "each direction uses one ID and takes its responses in order, so the response IDs are not read"

# ---------------------------------------------------------------- implementation
[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/eco/eco.def"
gds   = "build/flow/gds/oruro_pgo.gds"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "pgo_pivot"
text   = ["recip_entry = 10'd"]
reason = "the divide seed entries are constants equal to model/fp32.py RECIP_TABLE; the FP unit bench (tests/unit/fp) compares the pivot unit with the model on 3,300 divides whose normal divisors meet all 256 entries; the table is indexed by the b operand of each pivot operation, which a job varies mainly through the update's s1 and R[0][0], so the runs reach 72 entries and all 256 would need some 128 pose updates, about 250,000 cycles"

[[coverage.exclude]]
module = "pgo_pivot"
text   = ["if (nan_a) begin", "end else if (operand_a[31]) begin", "end else if (inf_a) begin"]
reason = "the sequencer checks every rsqrt operand and stops with PIVOT unless it is positive, finite and normal, so no rsqrt of a NaN, negative or infinite value is issued"

[[coverage.exclude]]
module = "pgo_fma_array"
text   = ["row_wrap ? "]
reason = "a dealt row wraps into the next update only when the lane count does not divide 6; the block is built with LANES = 2"

[[coverage.exclude]]
module = "pgo_seq_stream"
text   = ["spans_two ? ", "if (spans_two && !second_op) begin"]
reason = "a round of LANES rows crosses into a second update only when the lane count does not divide 6; the block is built with LANES = 2"

[[coverage.exclude]]
module = "pgo_fma_array"
text   = ["(round_c == CMODE_NEXT) ? C_NEXT : C_LOOP", "default: a_pick = 32'd0;", "default: c_pick = 32'd0;"]
reason = "round commands carry C mode ZERO or NEXT only, and no step names an unused operand source"

[[coverage.exclude]]
module = "pgo_seq*"
text   = ["default: state <= IDLE;", "default: walk_state <= WALK_IDLE;", "default: prep_state <= PREP_IDLE;"]
reason = "the state registers are written only with their named codes, so no input leads to an unused state code"

[[coverage.exclude]]
module = "pgo_seq"
text   = ["default: begin"]
reason = "the phase register is written only with the phase codes 0 to 8, so no input leads to an unused phase code"
