{
  "top": "hpd_part",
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
    "rtl/hpd_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_mon",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpd_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/sram_template.sv",
      "rtl/ahb_regs.sv",
      "rtl/host_bridge.sv",
      "rtl/sequencer.sv",
      "rtl/template.sv",
      "rtl/fire_in.sv",
      "rtl/region_gates.sv",
      "rtl/hpd_top.sv",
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
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpd_part_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
