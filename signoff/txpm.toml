include = "signoff/txpm.limits.toml"
design = "design.json"

# the flow's output folder; -D flow_dir=FOLDER judges a trial layout
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
def = "$flow_dir/6_final.def"
gds = "$flow_dir/6_final.gds"

[power]
# power is counted over the sustained stream, from the first beat of the
# workload to its end, and not over the configuration and reads around it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# supply bumps
# the chip's bumps stand on a 21.6 um grid, every other place filled, one rail
# to a row: 43.2 um between the bumps of a rail both ways, 30.5 um to the
# nearest bump of the other rail; each 24 um pad feeds the M9 straps of its net
# beneath it every 6 um (python3 flow/bumps.py build/flow/6_final.def)
sources.VDD = [
    ["M9", 11.88, 16.52], ["M9", 11.88, 22.52], ["M9", 11.88, 28.52], ["M9", 11.88, 34.52], ["M9", 17.28, 16.52], ["M9", 17.28, 22.52], ["M9", 17.28, 28.52], ["M9", 17.28, 34.52], ["M9", 22.68, 16.52], ["M9", 22.68, 22.52], ["M9", 22.68, 28.52], ["M9", 22.68, 34.52], ["M9", 28.08, 16.52], ["M9", 28.08, 22.52], ["M9", 28.08, 28.52], ["M9", 28.08, 34.52], ["M9", 33.48, 16.52], ["M9", 33.48, 22.52], ["M9", 33.48, 28.52], ["M9", 33.48, 34.52],
    ["M9", 55.08, 16.52], ["M9", 55.08, 22.52], ["M9", 55.08, 28.52], ["M9", 55.08, 34.52], ["M9", 60.48, 16.52], ["M9", 60.48, 22.52], ["M9", 60.48, 28.52], ["M9", 60.48, 34.52], ["M9", 65.88, 16.52], ["M9", 65.88, 22.52], ["M9", 65.88, 28.52], ["M9", 65.88, 34.52], ["M9", 71.28, 16.52], ["M9", 71.28, 22.52], ["M9", 71.28, 28.52], ["M9", 71.28, 34.52], ["M9", 76.68, 16.52], ["M9", 76.68, 22.52], ["M9", 76.68, 28.52], ["M9", 76.68, 34.52],
    ["M9", 98.28, 16.52], ["M9", 98.28, 22.52], ["M9", 98.28, 28.52], ["M9", 98.28, 34.52], ["M9", 103.68, 16.52], ["M9", 103.68, 22.52], ["M9", 103.68, 28.52], ["M9", 103.68, 34.52], ["M9", 109.08, 16.52], ["M9", 109.08, 22.52], ["M9", 109.08, 28.52], ["M9", 109.08, 34.52], ["M9", 114.48, 16.52], ["M9", 114.48, 22.52], ["M9", 114.48, 28.52], ["M9", 114.48, 34.52], ["M9", 119.88, 16.52], ["M9", 119.88, 22.52], ["M9", 119.88, 28.52], ["M9", 119.88, 34.52],
    ["M9", 141.48, 16.52], ["M9", 141.48, 22.52], ["M9", 141.48, 28.52], ["M9", 141.48, 34.52], ["M9", 146.88, 16.52], ["M9", 146.88, 22.52], ["M9", 146.88, 28.52], ["M9", 146.88, 34.52], ["M9", 152.28, 16.52], ["M9", 152.28, 22.52], ["M9", 152.28, 28.52], ["M9", 152.28, 34.52], ["M9", 157.68, 16.52], ["M9", 157.68, 22.52], ["M9", 157.68, 28.52], ["M9", 157.68, 34.52], ["M9", 163.08, 16.52], ["M9", 163.08, 22.52], ["M9", 163.08, 28.52], ["M9", 163.08, 34.52],
    ["M9", 11.88, 59.72], ["M9", 11.88, 65.72], ["M9", 11.88, 71.72], ["M9", 11.88, 77.72], ["M9", 17.28, 59.72], ["M9", 17.28, 65.72], ["M9", 17.28, 71.72], ["M9", 17.28, 77.72], ["M9", 22.68, 59.72], ["M9", 22.68, 65.72], ["M9", 22.68, 71.72], ["M9", 22.68, 77.72], ["M9", 28.08, 59.72], ["M9", 28.08, 65.72], ["M9", 28.08, 71.72], ["M9", 28.08, 77.72], ["M9", 33.48, 59.72], ["M9", 33.48, 65.72], ["M9", 33.48, 71.72], ["M9", 33.48, 77.72],
    ["M9", 55.08, 59.72], ["M9", 55.08, 65.72], ["M9", 55.08, 71.72], ["M9", 55.08, 77.72], ["M9", 60.48, 59.72], ["M9", 60.48, 65.72], ["M9", 60.48, 71.72], ["M9", 60.48, 77.72], ["M9", 65.88, 59.72], ["M9", 65.88, 65.72], ["M9", 65.88, 71.72], ["M9", 65.88, 77.72], ["M9", 71.28, 59.72], ["M9", 71.28, 65.72], ["M9", 71.28, 71.72], ["M9", 71.28, 77.72], ["M9", 76.68, 59.72], ["M9", 76.68, 65.72], ["M9", 76.68, 71.72], ["M9", 76.68, 77.72],
    ["M9", 98.28, 59.72], ["M9", 98.28, 65.72], ["M9", 98.28, 71.72], ["M9", 98.28, 77.72], ["M9", 103.68, 59.72], ["M9", 103.68, 65.72], ["M9", 103.68, 71.72], ["M9", 103.68, 77.72], ["M9", 109.08, 59.72], ["M9", 109.08, 65.72], ["M9", 109.08, 71.72], ["M9", 109.08, 77.72], ["M9", 114.48, 59.72], ["M9", 114.48, 65.72], ["M9", 114.48, 71.72], ["M9", 114.48, 77.72], ["M9", 119.88, 59.72], ["M9", 119.88, 65.72], ["M9", 119.88, 71.72], ["M9", 119.88, 77.72],
    ["M9", 141.48, 59.72], ["M9", 141.48, 65.72], ["M9", 141.48, 71.72], ["M9", 141.48, 77.72], ["M9", 146.88, 59.72], ["M9", 146.88, 65.72], ["M9", 146.88, 71.72], ["M9", 146.88, 77.72], ["M9", 152.28, 59.72], ["M9", 152.28, 65.72], ["M9", 152.28, 71.72], ["M9", 152.28, 77.72], ["M9", 157.68, 59.72], ["M9", 157.68, 65.72], ["M9", 157.68, 71.72], ["M9", 157.68, 77.72], ["M9", 163.08, 59.72], ["M9", 163.08, 65.72], ["M9", 163.08, 71.72], ["M9", 163.08, 77.72],
    ["M9", 11.88, 102.91], ["M9", 11.88, 108.91], ["M9", 17.28, 102.91], ["M9", 17.28, 108.91], ["M9", 22.68, 102.91], ["M9", 22.68, 108.91], ["M9", 28.08, 102.91], ["M9", 28.08, 108.91], ["M9", 33.48, 102.91], ["M9", 33.48, 108.91],
    ["M9", 55.08, 102.91], ["M9", 55.08, 108.91], ["M9", 60.48, 102.91], ["M9", 60.48, 108.91], ["M9", 65.88, 102.91], ["M9", 65.88, 108.91], ["M9", 71.28, 102.91], ["M9", 71.28, 108.91], ["M9", 76.68, 102.91], ["M9", 76.68, 108.91],
    ["M9", 98.28, 102.91], ["M9", 98.28, 108.91], ["M9", 103.68, 102.91], ["M9", 103.68, 108.91], ["M9", 109.08, 102.91], ["M9", 109.08, 108.91], ["M9", 114.48, 102.91], ["M9", 114.48, 108.91], ["M9", 119.88, 102.91], ["M9", 119.88, 108.91],
    ["M9", 141.48, 102.91], ["M9", 141.48, 108.91], ["M9", 146.88, 102.91], ["M9", 146.88, 108.91], ["M9", 152.28, 102.91], ["M9", 152.28, 108.91], ["M9", 157.68, 102.91], ["M9", 157.68, 108.91], ["M9", 163.08, 102.91], ["M9", 163.08, 108.91],
]
sources.VSS = [
    ["M9", 3.78, 6.91], ["M9", 3.78, 12.91], ["M9", 9.18, 6.91], ["M9", 9.18, 12.91],
    ["M9", 36.18, 6.91], ["M9", 36.18, 12.91], ["M9", 41.58, 6.91], ["M9", 41.58, 12.91], ["M9", 46.98, 6.91], ["M9", 46.98, 12.91], ["M9", 52.38, 6.91], ["M9", 52.38, 12.91],
    ["M9", 79.38, 6.91], ["M9", 79.38, 12.91], ["M9", 84.78, 6.91], ["M9", 84.78, 12.91], ["M9", 90.18, 6.91], ["M9", 90.18, 12.91], ["M9", 95.58, 6.91], ["M9", 95.58, 12.91],
    ["M9", 122.58, 6.91], ["M9", 122.58, 12.91], ["M9", 127.98, 6.91], ["M9", 127.98, 12.91], ["M9", 133.38, 6.91], ["M9", 133.38, 12.91], ["M9", 138.78, 6.91], ["M9", 138.78, 12.91],
    ["M9", 165.78, 6.91], ["M9", 165.78, 12.91], ["M9", 171.18, 6.91], ["M9", 171.18, 12.91],
    ["M9", 3.78, 38.12], ["M9", 3.78, 44.12], ["M9", 3.78, 50.12], ["M9", 3.78, 56.12], ["M9", 9.18, 38.12], ["M9", 9.18, 44.12], ["M9", 9.18, 50.12], ["M9", 9.18, 56.12],
    ["M9", 36.18, 38.12], ["M9", 36.18, 44.12], ["M9", 36.18, 50.12], ["M9", 36.18, 56.12], ["M9", 41.58, 38.12], ["M9", 41.58, 44.12], ["M9", 41.58, 50.12], ["M9", 41.58, 56.12], ["M9", 46.98, 38.12], ["M9", 46.98, 44.12], ["M9", 46.98, 50.12], ["M9", 46.98, 56.12], ["M9", 52.38, 38.12], ["M9", 52.38, 44.12], ["M9", 52.38, 50.12], ["M9", 52.38, 56.12],
    ["M9", 79.38, 38.12], ["M9", 79.38, 44.12], ["M9", 79.38, 50.12], ["M9", 79.38, 56.12], ["M9", 84.78, 38.12], ["M9", 84.78, 44.12], ["M9", 84.78, 50.12], ["M9", 84.78, 56.12], ["M9", 90.18, 38.12], ["M9", 90.18, 44.12], ["M9", 90.18, 50.12], ["M9", 90.18, 56.12], ["M9", 95.58, 38.12], ["M9", 95.58, 44.12], ["M9", 95.58, 50.12], ["M9", 95.58, 56.12],
    ["M9", 122.58, 38.12], ["M9", 122.58, 44.12], ["M9", 122.58, 50.12], ["M9", 122.58, 56.12], ["M9", 127.98, 38.12], ["M9", 127.98, 44.12], ["M9", 127.98, 50.12], ["M9", 127.98, 56.12], ["M9", 133.38, 38.12], ["M9", 133.38, 44.12], ["M9", 133.38, 50.12], ["M9", 133.38, 56.12], ["M9", 138.78, 38.12], ["M9", 138.78, 44.12], ["M9", 138.78, 50.12], ["M9", 138.78, 56.12],
    ["M9", 165.78, 38.12], ["M9", 165.78, 44.12], ["M9", 165.78, 50.12], ["M9", 165.78, 56.12], ["M9", 171.18, 38.12], ["M9", 171.18, 44.12], ["M9", 171.18, 50.12], ["M9", 171.18, 56.12],
    ["M9", 3.78, 81.31], ["M9", 3.78, 87.31], ["M9", 3.78, 93.31], ["M9", 3.78, 99.31], ["M9", 9.18, 81.31], ["M9", 9.18, 87.31], ["M9", 9.18, 93.31], ["M9", 9.18, 99.31],
    ["M9", 36.18, 81.31], ["M9", 36.18, 87.31], ["M9", 36.18, 93.31], ["M9", 36.18, 99.31], ["M9", 41.58, 81.31], ["M9", 41.58, 87.31], ["M9", 41.58, 93.31], ["M9", 41.58, 99.31], ["M9", 46.98, 81.31], ["M9", 46.98, 87.31], ["M9", 46.98, 93.31], ["M9", 46.98, 99.31], ["M9", 52.38, 81.31], ["M9", 52.38, 87.31], ["M9", 52.38, 93.31], ["M9", 52.38, 99.31],
    ["M9", 79.38, 81.31], ["M9", 79.38, 87.31], ["M9", 79.38, 93.31], ["M9", 79.38, 99.31], ["M9", 84.78, 81.31], ["M9", 84.78, 87.31], ["M9", 84.78, 93.31], ["M9", 84.78, 99.31], ["M9", 90.18, 81.31], ["M9", 90.18, 87.31], ["M9", 90.18, 93.31], ["M9", 90.18, 99.31], ["M9", 95.58, 81.31], ["M9", 95.58, 87.31], ["M9", 95.58, 93.31], ["M9", 95.58, 99.31],
    ["M9", 122.58, 81.31], ["M9", 122.58, 87.31], ["M9", 122.58, 93.31], ["M9", 122.58, 99.31], ["M9", 127.98, 81.31], ["M9", 127.98, 87.31], ["M9", 127.98, 93.31], ["M9", 127.98, 99.31], ["M9", 133.38, 81.31], ["M9", 133.38, 87.31], ["M9", 133.38, 93.31], ["M9", 133.38, 99.31], ["M9", 138.78, 81.31], ["M9", 138.78, 87.31], ["M9", 138.78, 93.31], ["M9", 138.78, 99.31],
    ["M9", 165.78, 81.31], ["M9", 165.78, 87.31], ["M9", 165.78, 93.31], ["M9", 165.78, 99.31], ["M9", 171.18, 81.31], ["M9", 171.18, 87.31], ["M9", 171.18, 93.31], ["M9", 171.18, 99.31],
]

[[mode]]
name = "func"
sdc = ["constraints/txpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txpm_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and pclk trees"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously by the chip's reset controller, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_q"]
reason = "the core's synchronized reset, told to the apb side through a two-flop synchronizer"

# report unit
[[crossing]]
scheme = "synchroniser"
from = ["u_report.u_apb.config_request_q", "u_report.u_apb.access_request_q", "u_report.u_core.config_ack_q", "u_report.u_core.access_ack_q"]
reason = "request and acknowledge of the report unit's two handshakes, each into a two-flop synchronizer"

# register file: a write waits for the acknowledge, but an apb reset does not
[[crossing]]
scheme = "qualified"
from = ["u_report.u_apb.enable_q", "u_report.u_apb.limit_q", "u_report.u_apb.scale_q", "u_report.u_apb.attack_q", "u_report.u_apb.release_q", "u_report.u_apb.lookahead_q", "u_report.u_apb.op_thresh_q", "u_report.u_apb.gain_thresh_q", "u_report.u_apb.op_hold_q", "u_report.u_apb.gain_hold_q", "u_report.u_apb.win_len_q"]
reason = "no write changes the file from the request until the synchronized acknowledge returns; an apb reset changes it one pclk period after the request rises, and the core has loaded its copy by then, since the request's 889 ps bound and four clk periods (4,445 ps) end before the 5,000 ps pclk period less its 150 ps uncertainty; a core reset makes the apb side drop the request without an acknowledge and let writes through, and a core that leaves reset with the request still in its synchronizer loads within the 889 ps bound and two clk periods of the fall (2,667 ps), while the first write changes the file one pclk period after the fall"

# core access: the apb side reloads these only in a setup cycle, and an apb
# reset makes every cycle with psel high one
[[crossing]]
scheme = "qualified"
from = ["u_report.u_apb.access_address_q", "u_report.u_apb.access_write_q", "u_report.u_apb.access_write_data_q"]
reason = "held stable by the sending side from the request until the synchronized acknowledge returns; in an apb reset they can change one pclk period after the request rises, and the core has taken them at its start by then, within the request's 889 ps bound and four clk periods (4,445 ps), before the 5,000 ps pclk period less its 150 ps uncertainty"

[[crossing]]
scheme = "qualified"
from = ["u_report.u_core.result_q", "u_report.u_core.error_q"]
reason = "loaded only with the answer to a request, and held by the core until the next request, which follows the synchronized acknowledge"

# hand-off views, rebuilt by make views from the final layout
[[rebuilt]]
committed = "views/txpm.lef"
built = "build/views/txpm.lef"

[[rebuilt]]
committed = "views/txpm_*.lib"
built = "build/views/txpm_*.lib"

[[rebuilt]]
committed = "views/txpm_*.sdc"
built = "build/views/txpm_*.sdc"
