{
  "top": "kakamega_ifp",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/link_rx.sv",
    "rtl/packet_parser.sv",
    "rtl/cfg_regs.sv",
    "rtl/deglitch.sv",
    "rtl/sample_ring.sv",
    "rtl/fringe_timer.sv",
    "rtl/mac_lane.sv",
    "rtl/coef_port.sv",
    "rtl/resampler.sv",
    "rtl/butterfly.sv",
    "rtl/calibrator.sv",
    "rtl/fft_engine.sv",
    "rtl/link_tx.sv",
    "rtl/mbist.sv",
    "rtl/ifp_core.sv",
    "rtl/kakamega_ifp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "in_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kakamega_ifp_tb",
    "files": [
      "tb/kakamega_ifp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=calibration",
      "+test=deglitch",
      "+test=crossings",
      "+test=sweeps",
      "+test=resets",
      "+test=config",
      "+test=bist_pass",
      "+test=bist_fail",
      "+test=bist_mid",
      "+test=bist_bridge +bridge=u_ring",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
