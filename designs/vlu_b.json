{
  "top": "vlu",
  "files": [
    "build/eco/b/rtl/vlu_pkg.sv",
    "build/eco/b/rtl/vlu_sync.sv",
    "build/eco/b/rtl/vlu_clock_gate.sv",
    "build/eco/b/rtl/vlu_sram.sv",
    "build/eco/b/rtl/vlu_rotator.sv",
    "build/eco/b/rtl/vlu_store_buffer.sv",
    "build/eco/b/rtl/vlu_bank_array.sv",
    "build/eco/b/rtl/vlu_bank.sv",
    "build/eco/b/rtl/vlu_crack.sv",
    "build/eco/b/rtl/vlu_arbiter.sv",
    "build/eco/b/rtl/vlu_write_in.sv",
    "build/eco/b/rtl/vlu_steer.sv",
    "build/eco/b/rtl/vlu_join.sv",
    "build/eco/b/rtl/vlu_result_queue.sv",
    "build/eco/b/rtl/vlu_regs.sv",
    "build/eco/b/rtl/vlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlu_tb",
    "files": [
      "build/eco/b/tb/vlu_model.sv",
      "build/eco/b/tb/vlu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=split",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=regs",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/b/tb/vlu_model.sv",
  "macros": [
    "fakeram_256x64",
    "vlu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlu/setup.tcl",
    "sdc": [
      "flow/vlu/func.sdc",
      "flow/vlu/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_gbps",
    "claimed": 54.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
