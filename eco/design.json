{
  "top": "cpmd_chip",
  "files": [
    "build/eco1/src/rtl/lib/*.sv",
    "build/eco1/src/rtl/mem/*.sv",
    "build/eco1/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "adc_clk",
      "period_ns": 90.0,
      "target_ns": 90.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpmd_tb",
    "files": [
      "build/eco1/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=reset_rst",
      "+test=reset_trst",
      "+test=reset_soft",
      "+test=mbist_traffic",
      "+test=mbist",
      "+test=tap",
      "+test=spi",
      "+test=overflow",
      "+test=collision",
      "+test=controls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/run_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cpmd_chip/setup.tcl",
    "sdc": [
      "build/eco1/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
