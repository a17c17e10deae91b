{
  "top": "hpd_top",
  "files": [
    "rtl/hpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_toggle.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_wave.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_coef.sv",
    "rtl/playback.sv",
    "rtl/capture.sv",
    "rtl/demod.sv",
    "rtl/update.sv",
    "rtl/rebuild.sv",
    "rtl/part_ctrl.sv",
    "rtl/hpd_part.sv",
    "rtl/sram_template.sv",
    "rtl/ahb_regs.sv",
    "rtl/host_bridge.sv",
    "rtl/sequencer.sv",
    "rtl/template.sv",
    "rtl/fire_in.sv",
    "rtl/region_gates.sv",
    "rtl/hpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_mon0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_mon1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_mon2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_mon3",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mon0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mon1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mon2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mon3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpd_tb",
    "files": [
      "tb/hpd_tb_pkg.sv",
      "tb/hpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=regs",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_mon",
      "+test=reset_ahb",
      "+test=reset_min +group=bridge +seed=1",
      "+test=reset_min +group=start +seed=2",
      "+test=reset_min +group=done +seed=3",
      "+test=hazards",
      "+test=offsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "hpd_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpd_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
