{
  "top": "geneseo_trk",
  "files": [
    "build/rev2/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "smp_clk",
      "period_ns": 12.219,
      "target_ns": 12.219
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
  "bench": {
    "top": "geneseo_trk_tb",
    "files": [
      "build/rev2/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=case +case=workload",
      "closed_loop": "+test=case +case=closed_loop",
      "seed": "+test=case +case=seed",
      "dumps": "+test=case +case=dumps",
      "epochs": "+test=case +case=epochs +epoch_high_at_reset",
      "saturation": "+test=case +case=saturation",
      "tap": "+test=tap",
      "resets": "+test=resets",
      "mbist": "+test=mbist",
      "overrun": "+test=overrun",
      "rescale": "+test=case +case=rescale"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/rev2/model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
