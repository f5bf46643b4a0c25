{
  "top": "lsu_bank",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/tile_ram.sv",
    "rtl/bank/bank_pipe.sv",
    "rtl/bank/bist_collar.sv",
    "rtl/bank/lsu_bank.sv",
    "rtl/bank/order_interlock.sv",
    "rtl/bank/replay_queue.sv",
    "rtl/bank/uniform_flags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "caldera_lsu_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_cell.sv",
      "rtl/spine/conflict_serializer.sv",
      "rtl/spine/lane_crossbar.sv",
      "rtl/spine/mbist_ctrl.sv",
      "rtl/spine/raster_port.sv",
      "rtl/spine/reg_ring.sv",
      "rtl/spine/req_intake.sv",
      "rtl/spine/return_assembly.sv",
      "rtl/spine/tile_port.sv",
      "rtl/caldera_lsu.sv",
      "tb/lsu_ref_model.sv",
      "tb/caldera_lsu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
  "spec": "doc/plan.rst",
  "model": "tb/lsu_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsu_bank/func_1000.sdc"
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
