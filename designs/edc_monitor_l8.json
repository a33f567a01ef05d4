{
  "top": "edc_monitor",
  "files": [
    "build/eco2/src/rtl/edc_pkg.sv",
    "build/eco2/src/rtl/axi_registers.sv",
    "build/eco2/src/rtl/clock_control.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/code_fifo.sv",
    "build/eco2/src/rtl/code_output.sv",
    "build/eco2/src/rtl/count_arbiter.sv",
    "build/eco2/src/rtl/crc_check.sv",
    "build/eco2/src/rtl/crossing_init.sv",
    "build/eco2/src/rtl/edc_channel.sv",
    "build/eco2/src/rtl/edc_monitor.sv",
    "build/eco2/src/rtl/gray_fifo.sv",
    "build/eco2/src/rtl/histogram_bank.sv",
    "build/eco2/src/rtl/histogram_sram.sv",
    "build/eco2/src/rtl/hit_fifo.sv",
    "build/eco2/src/rtl/hit_reduce.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/retry_control.sv",
    "build/eco2/src/rtl/retry_merge.sv",
    "build/eco2/src/rtl/status_counters.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/tap_capture.sv",
    "build/eco2/src/rtl/tracking_control.sv",
    "build/eco2/src/rtl/tracking_lane.sv",
    "build/eco2/src/rtl/window_control.sv"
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
      "port": "rck0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rck1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rck2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rck3",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edc_monitor_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=retries",
      "+test=storm",
      "+test=axi",
      "+test=resets",
      "+test=reset_sweep",
      "+test=rck_late",
      "+test=training",
      "+test=saturation",
      "+test=read_only_writes",
      "+test=record_hold",
      "+test=retry_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/edc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco2/src/tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "edc_channel"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edc_monitor/l8.mk",
    "sdc": [
      "constraints/edc_monitor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hist_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
