{
  "top": "risk_gate",
  "files": [
    "build/eco/cancel_reserved/src/rtl/rg_clock_gate.sv",
    "build/eco/cancel_reserved/src/rtl/rg_sync.sv",
    "build/eco/cancel_reserved/src/rtl/rg_reset_sync.sv",
    "build/eco/cancel_reserved/src/rtl/rg_sram_256x64.sv",
    "build/eco/cancel_reserved/src/rtl/rg_sram_256x32.sv",
    "build/eco/cancel_reserved/src/rtl/rg_sram_64x28.sv",
    "build/eco/cancel_reserved/src/rtl/rg_ingress.sv",
    "build/eco/cancel_reserved/src/rtl/rg_bank_arbiter.sv",
    "build/eco/cancel_reserved/src/rtl/rg_trader_lane.sv",
    "build/eco/cancel_reserved/src/rtl/rg_firm_checker.sv",
    "build/eco/cancel_reserved/src/rtl/rg_purge_sequencer.sv",
    "build/eco/cancel_reserved/src/rtl/rg_egress.sv",
    "build/eco/cancel_reserved/src/rtl/rg_regport.sv",
    "build/eco/cancel_reserved/src/rtl/rg_csr.sv",
    "build/eco/cancel_reserved/src/rtl/risk_gate.sv"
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
      "build/eco/cancel_reserved/src/tb/rg_ref_model.sv",
      "build/eco/cancel_reserved/src/tb/risk_gate_tb.sv"
    ],
    "inc": [
      "build/eco/cancel_reserved/src/tb",
      "build/eco/cancel_reserved/src/tests/cases"
    ],
    "data": [
      "build/eco/cancel_reserved/src/tests/cases"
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
  "model": "build/eco/cancel_reserved/src/tb/rg_ref_model.sv",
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
