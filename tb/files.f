model/txpm_model_pkg.sv
rtl/txpm_tables_pkg.sv
rtl/txpm_sync.sv
rtl/txpm_reset_sync.sv
rtl/txpm_clock_gate.sv
rtl/txpm_tie_pair.sv
rtl/txpm_ram_1r1w.sv
rtl/txpm_ram_sp.sv
rtl/txpm_peak.sv
rtl/txpm_log2.sv
rtl/txpm_target.sv
rtl/txpm_lookahead_min.sv
rtl/txpm_smoother.sv
rtl/txpm_antilog.sv
rtl/txpm_delay.sv
rtl/txpm_gain.sv
rtl/txpm_alarm.sv
rtl/txpm_blocksum.sv
rtl/txpm_hist.sv
rtl/txpm_lane.sv
rtl/txpm_mean.sv
rtl/txpm_report_apb.sv
rtl/txpm_report_core.sv
rtl/txpm_report.sv
rtl/txpm.sv
sim/macros/fakeram_256x64.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
sim/cells/ICGx1_ASAP7_75t_L.v
sim/cells/TIEHIx1_ASAP7_75t_L.v
sim/cells/TIELOx1_ASAP7_75t_L.v
tb/txpm_tb_if.sv
tb/txpm_tb_pkg.sv
tb/txpm_bench_pkg.sv
tb/txpm_runs_pkg.sv
tb/txpm_tb.sv
