{
  "top": "ipf",
  "files": [
    "rtl/ipf_pkg.sv",
    "rtl/ipf_sync.sv",
    "rtl/ipf_reset_sync.sv",
    "rtl/ipf_clock_gate.sv",
    "rtl/ipf_fill_bus.sv",
    "rtl/ipf_reg_port.sv",
    "rtl/ipf_regs.sv",
    "rtl/ipf_mbist.sv",
    "rtl/ipf_access_tracker.sv",
    "rtl/ipf_history.sv",
    "rtl/ipf_miss_tracker.sv",
    "rtl/ipf_expand.sv",
    "rtl/ipf_pf_queue.sv",
    "rtl/ipf_table_ctrl.sv",
    "rtl/ipf_sram_way.sv",
    "rtl/ipf_sram_age.sv",
    "rtl/ipf_lookup.sv",
    "rtl/ipf_update.sv",
    "rtl/ipf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipf_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "model/ipf_model_pkg.sv",
      "tb/ipf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=queue",
      "+test=coherence",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=bist",
      "+test=latency",
      "+test=learning",
      "+test=virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipf_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/ipf_func.sdc"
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
