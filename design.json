{
  "top": "stereo_occ",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_ctrl.sv",
    "rtl/line_buffer.sv",
    "rtl/census5x5.sv",
    "rtl/match_segment.sv",
    "rtl/match_array.sv",
    "rtl/warp_window.sv",
    "rtl/occ_classify.sv",
    "rtl/median3x3.sv",
    "rtl/res_out.sv",
    "rtl/frame_stats.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/stats_sync.sv",
    "rtl/stereo_occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "hclk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "stereo_occ_tb",
    "files": [
      "tb/stereo_occ_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/stereo_occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=gaps +seed=3",
      "+test=rows",
      "+test=config",
      "+test=sync",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=slow_commit +slow_core=6.3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stereo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementación del algoritmo SAD para el empate de imágenes estéreo en FPGA (master's thesis, Universidad Autónoma de Querétaro)",
      "master's thesis on stereo hand detection on an FPGA, building on FingerMouse: chapter 2, Stereoscopy, and section 4.2, Computing the disparity maps"
    ]
  }
}
