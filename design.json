{
  "top": "irlc",
  "files": [
    "rtl/irlc_pkg.sv",
    "rtl/irlc_sync.sv",
    "rtl/irlc_reset_sync.sv",
    "rtl/irlc_clock_gate.sv",
    "rtl/irlc_port_gate.sv",
    "rtl/irlc_clock_mux.sv",
    "rtl/irlc_clock_forward.sv",
    "rtl/irlc_hold_buffer.sv",
    "rtl/irlc_ob_slice.sv",
    "rtl/irlc_tx_lane.sv",
    "rtl/irlc_rx_lane.sv",
    "rtl/irlc_elastic_ctrl.sv",
    "rtl/irlc_ib_slice.sv",
    "rtl/irlc_sideband.sv",
    "rtl/irlc_throttle.sv",
    "rtl/irlc_monitor.sv",
    "rtl/irlc_apb_bridge.sv",
    "rtl/irlc_apb_regs.sv",
    "rtl/irlc.sv"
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
      "macros/fakeregfile_128x64.sv",
      "model/irlc_model_pkg.sv",
      "model/irlc_fabric.sv",
      "model/irlc_scoreboard.sv",
      "model/irlc_mirror.sv",
      "tb/irlc_tb.sv"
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
