{
  "top": "edc_channel",
  "files": [
    "build/eco2/src/rtl/edc_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/code_fifo.sv",
    "build/eco2/src/rtl/code_output.sv",
    "build/eco2/src/rtl/crc_check.sv",
    "build/eco2/src/rtl/crossing_init.sv",
    "build/eco2/src/rtl/gray_fifo.sv",
    "build/eco2/src/rtl/hit_fifo.sv",
    "build/eco2/src/rtl/hit_reduce.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/retry_control.sv",
    "build/eco2/src/rtl/status_counters.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/tap_capture.sv",
    "build/eco2/src/rtl/tracking_control.sv",
    "build/eco2/src/rtl/tracking_lane.sv",
    "build/eco2/src/rtl/window_control.sv",
    "build/eco2/src/rtl/edc_channel.sv"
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
      "build/eco2/src/rtl/axi_registers.sv",
      "build/eco2/src/rtl/clock_control.sv",
      "build/eco2/src/rtl/count_arbiter.sv",
      "build/eco2/src/rtl/edc_monitor.sv",
      "build/eco2/src/rtl/histogram_bank.sv",
      "build/eco2/src/rtl/histogram_sram.sv",
      "build/eco2/src/rtl/retry_merge.sv",
      "build/eco2/src/tb/models/fakeram_256x64.sv",
      "build/eco2/src/model/edc_model_pkg.sv",
      "build/eco2/src/tb/edc_monitor_tb.sv"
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
      "+test=axi",
      "+test=resets",
      "+test=reset_sweep",
      "+test=rck_late",
      "+test=training",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/edc_model_pkg.sv",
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
