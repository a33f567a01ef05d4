{
  "top": "edc_channel",
  "files": [
    "rtl/edc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/code_fifo.sv",
    "rtl/code_output.sv",
    "rtl/config_crossing.sv",
    "rtl/crc_check.sv",
    "rtl/crossing_init.sv",
    "rtl/gray_fifo.sv",
    "rtl/hit_fifo.sv",
    "rtl/hit_reduce.sv",
    "rtl/reset_sync.sv",
    "rtl/retry_control.sv",
    "rtl/status_counters.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_capture.sv",
    "rtl/tracking_control.sv",
    "rtl/tracking_lane.sv",
    "rtl/window_control.sv",
    "rtl/edc_channel.sv"
  ],
  "defines": [
    "EDC_TRACKING_LANES=8"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rck",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rck_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edc_monitor_tb",
    "files": [
      "rtl/axi_registers.sv",
      "rtl/clock_control.sv",
      "rtl/count_arbiter.sv",
      "rtl/edc_monitor.sv",
      "rtl/histogram_bank.sv",
      "rtl/histogram_sram.sv",
      "rtl/retry_merge.sv",
      "tb/models/fakeram_256x64.sv",
      "model/edc_model_pkg.sv",
      "tb/edc_monitor_tb.sv"
    ],
    "inc": [],
    "defines": [
      "EDC_TRACKING_LANES=8"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ps/1ps",
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=retries",
      "+test=storm",
      "+test=axi,training_bounds",
      "+test=resets",
      "+test=reset_sweep",
      "+test=rck_late",
      "+test=training",
      "+test=saturation",
      "+test=record_hold",
      "+test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/edc_channel/l8.mk",
    "sdc": [
      "constraints/edc_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crc_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
