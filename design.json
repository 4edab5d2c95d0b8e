{
  "top": "txpm",
  "files": [
    "rtl/txpm_tables_pkg.sv",
    "rtl/txpm_sync.sv",
    "rtl/txpm_reset_sync.sv",
    "rtl/txpm_clock_gate.sv",
    "rtl/txpm_tie_pair.sv",
    "rtl/txpm_ram_1r1w.sv",
    "rtl/txpm_ram_sp.sv",
    "rtl/txpm_peak.sv",
    "rtl/txpm_log2.sv",
    "rtl/txpm_target.sv",
    "rtl/txpm_lookahead_min.sv",
    "rtl/txpm_smoother.sv",
    "rtl/txpm_antilog.sv",
    "rtl/txpm_delay.sv",
    "rtl/txpm_gain.sv",
    "rtl/txpm_alarm.sv",
    "rtl/txpm_blocksum.sv",
    "rtl/txpm_hist.sv",
    "rtl/txpm_lane.sv",
    "rtl/txpm_mean.sv",
    "rtl/txpm_report_apb.sv",
    "rtl/txpm_report_core.sv",
    "rtl/txpm_report.sv",
    "rtl/txpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txpm_tb",
    "files": [
      "model/txpm_model_pkg.sv",
      "tb/txpm_tb_if.sv",
      "tb/txpm_tb_pkg.sv",
      "tb/txpm_bench_pkg.sv",
      "tb/txpm_runs_pkg.sv",
      "tb/txpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=reset",
      "+test=transfer",
      "+test=histogram",
      "+test=lookahead",
      "+test=lanes",
      "+test=apb",
      "+test=rate +seed=2",
      "+test=reset +seed=2",
      "+test=transfer +seed=2",
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txpm_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/txpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
