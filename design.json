{
  "top": "caldera_lsu",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/tile_ram.sv",
    "rtl/bank/bank_pipe.sv",
    "rtl/bank/bist_collar.sv",
    "rtl/bank/lsu_bank.sv",
    "rtl/bank/order_interlock.sv",
    "rtl/bank/replay_queue.sv",
    "rtl/bank/uniform_flags.sv",
    "rtl/spine/conflict_serializer.sv",
    "rtl/spine/lane_crossbar.sv",
    "rtl/spine/mbist_ctrl.sv",
    "rtl/spine/raster_port.sv",
    "rtl/spine/reg_ring.sv",
    "rtl/spine/req_intake.sv",
    "rtl/spine/return_assembly.sv",
    "rtl/spine/tile_port.sv",
    "rtl/caldera_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caldera_lsu_tb",
    "files": [
      "tb/lsu_ref_model.sv",
      "tb/caldera_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=order",
      "+test=tile",
      "+test=ring",
      "+test=mbist +ram_fault=u_bank0.u_ram0.u_macro +ram_fault_bit=9 +ram_fault_ns=4000:6700",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/lsu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "lsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/caldera_lsu/func_1000.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
