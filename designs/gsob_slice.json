{
  "top": "gsob_slice",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_bank_select.sv",
    "rtl/slice_clock_ctrl.sv",
    "rtl/slice_compactor.sv",
    "rtl/slice_count_store.sv",
    "rtl/slice_drain.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_order.sv",
    "rtl/slice_out_fifo.sv",
    "rtl/slice_prefix_sum.sv",
    "rtl/slice_schedule.sv",
    "rtl/gsob_slice.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gsob_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/port_release.sv",
      "rtl/top_axi_regs.sv",
      "rtl/top_clock_reset.sv",
      "rtl/top_drain_select.sv",
      "rtl/top_merge.sv",
      "rtl/top_order_queue.sv",
      "rtl/top_out_stage.sv",
      "rtl/top_scout.sv",
      "rtl/top_vertex_offset.sv",
      "rtl/top_wave_status.sv",
      "rtl/gsob_top.sv",
      "tb/gsob_port_checks.sv",
      "model/gsob_model.sv",
      "tb/gsob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/compaction.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=axi_reset",
      "+test=empty",
      "+test=single +verilator+rand+reset+2",
      "+test=errors",
      "+test=directed"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/gsob_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsob_slice/setup.tcl",
    "sdc": [
      "constraints/gsob_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
