{
  "top": "oruro_pgo",
  "files": [
    "rtl/pgo_sync.v",
    "rtl/pgo_clock_gate.v",
    "rtl/pgo_sram_256x128.v",
    "rtl/pgo_sram_256x64.v",
    "rtl/pgo_sram_256x32.v",
    "rtl/pgo_fma_lane.v",
    "rtl/pgo_pivot.v",
    "rtl/pgo_fma_array.v",
    "rtl/pgo_bank.v",
    "rtl/pgo_store.v",
    "rtl/pgo_xbar.v",
    "rtl/pgo_pose_mem.v",
    "rtl/pgo_rhs_mem.v",
    "rtl/pgo_blkmap.v",
    "rtl/pgo_axi.v",
    "rtl/pgo_ring_node.v",
    "rtl/pgo_csr.v",
    "rtl/pgo_seq_board.v",
    "rtl/pgo_seq_stream.v",
    "rtl/pgo_seq_fac.v",
    "rtl/pgo_seq_lin.v",
    "rtl/pgo_seq_sol.v",
    "rtl/pgo_seq_tri.v",
    "rtl/pgo_seq_upd.v",
    "rtl/pgo_seq.v",
    "rtl/oruro_pgo.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oruro_pgo_tb",
    "files": ["tb/pgo_tb_pkg.sv", "tb/pgo_tb_dram.sv", "tb/pgo_tb_ring.sv", "tb/oruro_pgo_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mapfill +seed=2",
      "+test=errors_axi +seed=3",
      "+test=errors_config +seed=4",
      "+test=errors_math +seed=5 +ready_percent=25 +valid_percent=30 +latency_max=80",
      "+test=abort +seed=6",
      "+test=core_reset +seed=7",
      "+test=short_core_reset +seed=8",
      "+test=ring_reset +seed=9 +ready_percent=40 +valid_percent=50",
      "+test=ring +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pgo_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "update_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Navion: A Fully Integrated Energy-Efficient Visual-Inertial Odometry Accelerator for Autonomous Navigation of Nano Drones",
    "Dedicated Object-Processor for Mobile Augmented Reality-Sailor Assistance Case Study"
  ]}
}
