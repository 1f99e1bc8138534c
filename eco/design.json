{
  "top": "irlc",
  "files": [
    "build/eco/source/rtl/irlc_pkg.sv",
    "build/eco/source/rtl/irlc_sync.sv",
    "build/eco/source/rtl/irlc_reset_sync.sv",
    "build/eco/source/rtl/irlc_clock_gate.sv",
    "build/eco/source/rtl/irlc_clock_mux.sv",
    "build/eco/source/rtl/irlc_clock_forward.sv",
    "build/eco/source/rtl/irlc_hold_buffer.sv",
    "build/eco/source/rtl/irlc_ob_slice.sv",
    "build/eco/source/rtl/irlc_tx_lane.sv",
    "build/eco/source/rtl/irlc_rx_lane.sv",
    "build/eco/source/rtl/irlc_elastic_ctrl.sv",
    "build/eco/source/rtl/irlc_ib_slice.sv",
    "build/eco/source/rtl/irlc_sideband.sv",
    "build/eco/source/rtl/irlc_throttle.sv",
    "build/eco/source/rtl/irlc_monitor.sv",
    "build/eco/source/rtl/irlc_apb_bridge.sv",
    "build/eco/source/rtl/irlc_apb_regs.sv",
    "build/eco/source/rtl/irlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "rx_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irlc_tb",
    "files": [
      "build/eco/source/macros/fakeregfile_128x64.sv",
      "build/eco/source/model/irlc_model_pkg.sv",
      "build/eco/source/model/irlc_fabric.sv",
      "build/eco/source/model/irlc_scoreboard.sv",
      "build/eco/source/model/irlc_mirror.sv",
      "build/eco/source/tb/irlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=changes",
      "+test=errors",
      "+test=credits",
      "+test=resets",
      "+test=policy",
      "+test=restart_odd",
      "+test=restart_wait",
      "+test=commands",
      "+test=lanes",
      "+test=stale_train",
      "+test=window_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/irlc_mirror.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/irlc_func.sdc",
      "constraints/irlc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_outbound_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
