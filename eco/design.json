{
  "top": "evaporite",
  "files": [
    "build/eco/src/rtl/evaporite_pkg.sv",
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 16.666,
      "target_ns": 16.667
    },
    {
      "port": "spi_sck",
      "period_ns": 66.667,
      "target_ns": 66.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evaporite_tb",
    "files": [
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=tracker",
      "+test=model_sweep",
      "+test=delay",
      "+test=ppm +ppm=100",
      "+test=ppm +ppm=-100",
      "+test=fullscale",
      "+test=avg_busy",
      "+test=bist",
      "+test=resets",
      "+test=spi_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/evaporite_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
