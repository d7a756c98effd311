{
  "top": "risk_gate",
  "files": [
    "rtl/rg_clock_gate.sv",
    "rtl/rg_sync.sv",
    "rtl/rg_reset_sync.sv",
    "rtl/rg_sram_256x64.sv",
    "rtl/rg_sram_256x32.sv",
    "rtl/rg_sram_64x28.sv",
    "rtl/rg_ingress.sv",
    "rtl/rg_bank_arbiter.sv",
    "rtl/rg_trader_lane.sv",
    "rtl/rg_firm_checker.sv",
    "rtl/rg_purge_sequencer.sv",
    "rtl/rg_egress.sv",
    "rtl/rg_regport.sv",
    "rtl/rg_csr.sv",
    "rtl/risk_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rp_clk",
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
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "risk_gate_tb",
    "files": [
      "tb/rg_ref_model.sv",
      "tb/risk_gate_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=breach",
      "+test=limits",
      "+test=throttle",
      "+test=kill",
      "+test=regport",
      "+test=backpressure",
      "+test=core_reset",
      "+test=rp_reset",
      "+test=reserved_bits +tick_phase=24500",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rg_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_message",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
