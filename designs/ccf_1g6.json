{
  "top": "ccf",
  "files": [
    "rtl/ccf_sync.sv",
    "rtl/ccf_clock_gate.sv",
    "rtl/ccf_sram_256x64.sv",
    "rtl/ccf_sram_64x256.sv",
    "rtl/ccf_booth_recode.sv",
    "rtl/ccf_clocks.sv",
    "rtl/ccf_regs.sv",
    "rtl/ccf_taps.sv",
    "rtl/ccf_input.sv",
    "rtl/ccf_sequencer.sv",
    "rtl/ccf_window.sv",
    "rtl/ccf_csa_reduce.sv",
    "rtl/ccf_csa_tree.sv",
    "rtl/ccf_lane.sv",
    "rtl/ccf_round.sv",
    "rtl/ccf_output.sv",
    "rtl/ccf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccf_tb",
    "files": [
      "tb/ccf_bench_pkg.sv",
      "tb/ccf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation +also=sat_chains,sat_first",
      "+test=cadence",
      "+test=stalls",
      "+test=errors +also=sat_order_error",
      "+test=gains",
      "+test=axi +also=sat_clear,sat_clear_race",
      "+test=core_reset +also=sat_reset",
      "+test=cfg_reset",
      "+test=both_reset",
      "+test=reset_axi",
      "+test=swap_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccf.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ccf_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
