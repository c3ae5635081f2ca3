# Oruro-PGO: the specification's limits for the one flat level

kind = "block"
kit = "asap7"
cells = 164000                      # ceiling: twice the 82,000-cell estimate

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7; M8 and M9 carry the grid

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8, fakeram7_256x32 = 1.2 }

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports, functional
[[timing.port]]
name = ["irq_done", "irq_error"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------- goals
[[goal]]
figure = "update_lane_cycles"       # FMA lanes times the sustained update interval
value = "bench_update_interval_cycles * bench_fma_lanes"
max = 216

# ---------------------------------------------------------------- outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"             # 529.20 x 266.76 um die, 56% utilization of its core
max = 141170

[[goal]]
figure = "outline_aspect"           # 2:1, long side east-west
value = "die_width_um / die_height_um"
min = 1.95
max = 2.05
