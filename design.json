{
  "top": "svu",
  "files": [
    "rtl/svu_pkg.sv",
    "rtl/svu_clock_gate.sv",
    "rtl/svu_sync.sv",
    "rtl/svu_reset_sync.sv",
    "rtl/svu_ram_bank.sv",
    "rtl/svu_ram_table.sv",
    "rtl/svu_ram_stage.sv",
    "rtl/svu_pipe.sv",
    "rtl/svu_xlate.sv",
    "rtl/svu_allocator.sv",
    "rtl/svu_spill.sv",
    "rtl/svu_ctrl.sv",
    "rtl/svu_arbiter.sv",
    "rtl/svu_crossbar.sv",
    "rtl/svu_bank.sv",
    "rtl/svu_cdc_fifo.sv",
    "rtl/svu_axi.sv",
    "rtl/svu_regs.sv",
    "rtl/svu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_axi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "svu_tb",
    "files": [
      "tb/svu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=disjoint",
      "+test=latency",
      "+test=spill +seed=1",
      "+test=spill +seed=2",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=registers",
      "+test=directed",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/svu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/svu_func.sdc"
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
