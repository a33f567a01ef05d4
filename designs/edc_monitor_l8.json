{
  "top": "edc_monitor",
  "files": [
    "rtl/edc_pkg.sv",
    "rtl/axi_registers.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/code_fifo.sv",
    "rtl/code_output.sv",
    "rtl/config_crossing.sv",
    "rtl/count_arbiter.sv",
    "rtl/crc_check.sv",
    "rtl/crossing_init.sv",
    "rtl/edc_channel.sv",
    "rtl/edc_monitor.sv",
    "rtl/gray_fifo.sv",
    "rtl/histogram_bank.sv",
    "rtl/histogram_sram.sv",
    "rtl/hit_fifo.sv",
    "rtl/hit_reduce.sv",
    "rtl/reset_sync.sv",
    "rtl/retry_control.sv",
    "rtl/retry_merge.sv",
    "rtl/status_counters.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_capture.sv",
    "rtl/tracking_control.sv",
    "rtl/tracking_lane.sv",
    "rtl/window_control.sv"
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
    "plusargs": [
      "+test=workload",
      "+test=retries",
      "+test=storm",
      "+test=axi,training_bounds",
      "+test=resets",
      "+test=reset_sweep",
      "+test=rck_late,saturation",
      "+test=training",
      "+test=read_only_writes",
      "+test=record_hold",
      "+test=retry_stall",
      "+test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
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
