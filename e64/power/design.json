{
  "top": "evaporite",
  "files": [
    "build/e64/power/src/rtl/evaporite_pkg.sv",
    "build/e64/power/src/rtl/*.sv"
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
      "build/e64/power/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes32"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_set=lanes32",
      "+test=regs +case_set=lanes32",
      "+test=tracker +case_set=lanes32",
      "+test=model_sweep +case_set=lanes32",
      "+test=delay +case_set=lanes32",
      "+test=ppm +ppm=100 +case_set=lanes32",
      "+test=ppm +ppm=-100 +case_set=lanes32",
      "+test=fullscale +case_set=lanes32",
      "+test=avg_busy +case_set=lanes32",
      "+test=bist +case_set=lanes32",
      "+test=resets +case_set=lanes32",
      "+test=spi_reset +case_set=lanes32"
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
