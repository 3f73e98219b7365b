{
  "top": "psync",
  "files": [
    "rtl/psync_pkg.sv",
    "rtl/psync_clock_gate.sv",
    "rtl/psync_sram_2p_256x32.sv",
    "rtl/psync_sram_2p_512x32.sv",
    "rtl/track_capture.sv",
    "rtl/track_slave.sv",
    "rtl/track_correlator.sv",
    "rtl/track_history.sv",
    "rtl/track_loop.sv",
    "rtl/track_cfg.sv",
    "rtl/psync_track.sv",
    "rtl/psync_clock_mux.sv",
    "rtl/psync_reset_sync.sv",
    "rtl/psync_sram_1p_256x32.sv",
    "rtl/psync_sram_1p_256x64.sv",
    "rtl/psync_sram_1p_512x64.sv",
    "rtl/psync_clkgen.sv",
    "rtl/psync_canceller.sv",
    "rtl/psync_scheduler.sv",
    "rtl/psync_broadcast.sv",
    "rtl/psync_combiner.sv",
    "rtl/psync_regport.sv",
    "rtl/psync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5193,
      "target_ns": 7.5193
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_loop_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psync_tb",
    "files": [
      "tb/psync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=tests/cases/size5",
      "+test=resets +cases=tests/cases/size5",
      "+test=reset_min +seed=1 +cases=tests/cases/size5",
      "+test=handshake +cases=tests/cases/size5",
      "+test=div_sync +cases=tests/cases/size5",
      "+test=backpressure +cases=tests/cases/size5",
      "+test=collisions +cases=tests/cases/size5",
      "+test=nominal +cases=tests/cases/size5",
      "+test=track_drops +cases=tests/cases/size5",
      "+test=history_wait +cases=tests/cases/size5",
      "+test=registers +cases=tests/cases/size5",
      "+test=track_history +cases=tests/cases/size5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psync_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "psync_track"
  ],
  "platform": "ihp-sg13g2",
  "defines": [
    "CORRELATORS=5"
  ],
  "flow": {
    "config": "flow/psync/config.mk",
    "sdc": [
      "flow/psync/psync.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
