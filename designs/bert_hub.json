{
  "top": "bert_hub",
  "files": [
    "rtl/common/bert_clock_gate.sv",
    "rtl/common/bert_sram_256x128.sv",
    "rtl/hub/hub_capture.sv",
    "rtl/hub/hub_deskew_queue.sv",
    "rtl/hub/hub_deskew.sv",
    "rtl/hub/hub_event_log.sv",
    "rtl/hub/hub_regs.sv",
    "rtl/hub/bert_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "bert_tb",
    "files": [
      "rtl/common/bert_reset_sync.sv",
      "rtl/common/bert_sram_256x64.sv",
      "rtl/common/bert_sync.sv",
      "rtl/lane/lane_bank.sv",
      "rtl/lane/lane_align.sv",
      "rtl/lane/lane_custom_checker.sv",
      "rtl/lane/lane_d102_checker.sv",
      "rtl/lane/lane_lfsr_step.sv",
      "rtl/lane/lane_prbs_checker.sv",
      "rtl/lane/lane_scrambler_checker.sv",
      "rtl/lane/lane_checkers.sv",
      "rtl/lane/lane_phase_check.sv",
      "rtl/lane/lane_decoder.sv",
      "rtl/lane/lane_frontend.sv",
      "rtl/lane/lane_regs.sv",
      "rtl/lane/lane_counter.sv",
      "rtl/lane/lane_histogram.sv",
      "rtl/lane/lane_statistics.sv",
      "rtl/lane/bert_lane.sv",
      "rtl/top/top_axil_slave.sv",
      "rtl/top/top_readout_buffer.sv",
      "rtl/top/top_register_bridge.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/top_reset.sv",
      "rtl/top/top_timebase.sv",
      "rtl/top/top_trigger.sv",
      "rtl/top/bert_top.sv",
      "tb/bert_tb_pkg.sv",
      "tb/bert_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_hub",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=checkers_decoded",
      "+test=trigger_latency",
      "+test=deskew",
      "+test=capture",
      "+test=event_log",
      "+test=registers",
      "+test=resets",
      "+test=gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bert_hub.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
