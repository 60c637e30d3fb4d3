{
  "top": "obb",
  "files": [
    "rtl/obb_clock_gate.v",
    "rtl/obb_clock_mux.v",
    "rtl/obb_sync.v",
    "rtl/obb_sram.v",
    "rtl/obb_cdc_word.v",
    "rtl/obb_reset_ctrl.v",
    "build/eco/src/rtl/obb_apb_regs.v",
    "build/eco/src/rtl/obb_control.v",
    "rtl/obb_ingress.v",
    "rtl/obb_compactor.v",
    "rtl/obb_crc_data_term.v",
    "rtl/obb_crc_state.v",
    "rtl/obb_framer.v",
    "rtl/obb_front.v",
    "rtl/obb_page_writer.v",
    "rtl/obb_page_store.v",
    "rtl/obb_page_reader.v",
    "rtl/obb_allocator.v",
    "rtl/obb_dma_writer.v",
    "rtl/obb_egress.v",
    "rtl/obb_back.v",
    "build/eco/src/rtl/obb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obb_tb",
    "files": [
      "build/eco/src/tb/obb_tb.sv",
      "build/eco/src/tb/obb_host.sv",
      "build/eco/src/tb/obb_checker.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=completions",
      "+test=ring",
      "+test=control",
      "+test=status",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=scenarios"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/obb_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/obb_func.sdc",
      "constraints/obb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_data_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
