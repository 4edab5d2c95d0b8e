#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

BENCH = ["model/txpm_model_pkg.sv", "tb/txpm_tb_if.sv", "tb/txpm_tb_pkg.sv", "tb/txpm_bench_pkg.sv",
         "tb/txpm_runs_pkg.sv", "tb/txpm_tb.sv"]
TOP = "txpm_power_top"
SCOPE = f"{TOP}.bench.dut"
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)\s*$", re.M)
STREAM = re.compile(r"^POWER stream ([-0-9.]+) ([-0-9.]+) ([0-9]+) ([0-9]+)\s*$", re.M)
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
STOP = re.compile(r"^POWER stop ([0-9.]+)\s*$", re.M)

# The bench stands one level down, so that this module can end a run after
# the stream's last beat and report the stream's span at the design's input,
# for runs that print no FIGURE lines for it. Beats in reset are not counted.
WRAPPER = """`timescale 1ns/1ps
module txpm_power_top;
  txpm_tb bench ();
  real    first_ns = -1.0;
  real    last_ns = -1.0;
  longint cycle = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  longint beats = 0;
  longint from_ps = 0;
  longint stop_ps;
  initial void'($value$plusargs("power_from_ps=%d", from_ps));
  always @(posedge bench.bus.clk) begin
    cycle++;
    if (bench.s_axis_tvalid === 1'b1 && bench.rst_n === 1'b1 && $realtime * 1000.0 >= from_ps) begin
      if (first_ns < 0.0) begin
        first_ns = $realtime;
        first_cycle = cycle;
      end
      last_ns = $realtime;
      last_cycle = cycle;
      beats++;
    end
  end
  initial if ($value$plusargs("power_stop_ps=%d", stop_ps)) begin
    #(stop_ps * 1ps);
    $display("POWER stop %0.3f", $realtime);
    $finish;
  end
  final $display("POWER stream %0.3f %0.3f %0d %0d", first_ns, last_ns, beats, last_cycle - first_cycle + 1);
endmodule
"""


def fail(name, text):
    print(f"{name}: FAIL {text}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="runs one bench run on the layout netlist and keeps its activity")
    parser.add_argument("--name", required=True)
    parser.add_argument("--test", required=True, help="the bench's run, with any plusargs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--activity", required=True, help="words with {saif}, {scope} and {from_ps}")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--window", choices=["run", "stream"], default="run")
    parser.add_argument("--span", help="the run's record, for the stream window")
    parser.add_argument("--bench-root", help="a copy whose model/ and tb/ stand in for the checkout's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    folder = os.path.join(work, args.name)
    os.makedirs(folder, exist_ok=True)
    saif = os.path.join(work, f"{args.name}.saif")
    record = os.path.join(work, f"{args.name}.json")
    for stale in (saif, record):
        if os.path.exists(stale):
            os.remove(stale)

    try:
        if not os.path.isfile(args.netlist):
            raise RuntimeError(f"no netlist {args.netlist}")
        wrapper = os.path.join(folder, "txpm_power_top.sv")
        with open(wrapper, "w") as handle:
            handle.write(WRAPPER)
        files = ([sim_models.kit_cells(args.platform, os.path.join(folder, "cells.v")), os.path.abspath(args.netlist)]
                 + sim_models.macro_models() + sim_models.own_cells()
                 + [os.path.join(args.bench_root, name) if args.bench_root else sim_models.project_path(name)
                    for name in BENCH] + [wrapper])
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
    except RuntimeError as error:
        return fail(args.name, f"cannot run: {error}")

    # the stream window is the one that the run's FIGURE lines give, else it
    # runs from the first beat to three cycles after the last, as the
    # workload's lines count it
    from_ps, stop_ps = 0, None
    if args.window == "stream":
        if not args.span or not os.path.isfile(args.span):
            return fail(args.name, f"no record of the whole run {args.span}")
        with open(args.span) as handle:
            span = json.load(handle)
        figures = span["figures"]
        if "workload_start_ns" in figures and "workload_end_ns" in figures:
            first_ns, end_ns = figures["workload_start_ns"], figures["workload_end_ns"]
        else:
            first_ns, end_ns = span["stream_first_ns"], span["stream_last_ns"] + 3 * args.period_ns
        from_ps, stop_ps = round(first_ns * 1000), round(end_ns * 1000)

    words = args.test.split() + [f"+period_ns={args.period_ns:g}"]
    words += args.activity.format(saif=saif, scope=SCOPE, from_ps=from_ps).split()
    if stop_ps is not None:
        words += [f"+power_from_ps={from_ps}", f"+power_stop_ps={stop_ps}"]
    log = os.path.join(work, f"{args.name}.log")
    status, output = sim_models.simulate(args.simulator, files, TOP, words, folder, log, args.timeout)

    if status is None:
        return fail(args.name, f"timed out after {args.timeout:.0f} s, see {log}")
    if "BENCH FAIL" in output:
        line = next(text for text in output.splitlines() if "BENCH FAIL" in text)
        return fail(args.name, f"{line.strip()}, see {log}")
    stopped = STOP.search(output)
    if stop_ps is None and "BENCH PASS" not in output:
        return fail(args.name, f"no BENCH PASS (exit {status}), see {log}")
    if stop_ps is not None and not stopped:
        return fail(args.name, f"the run ended before the stream window closed (exit {status}), see {log}")
    if status != 0:
        return fail(args.name, f"exit {status}, see {log}")
    stream = STREAM.search(output)
    if not stream:
        return fail(args.name, f"no POWER stream line, see {log}")
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        return fail(args.name, f"the simulator wrote no activity to {saif}")
    with open(saif) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+([0-9.]+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)", head)
    if not duration or not timescale:
        return fail(args.name, f"no DURATION or TIMESCALE in {saif}")
    tick_ns = float(timescale.group(1)) * UNITS_NS[timescale.group(2)]
    duration_ns = float(duration.group(1)) * tick_ns
    if stop_ps is not None and abs(duration_ns - (stop_ps - from_ps) / 1000) > args.period_ns:
        return fail(args.name, f"the activity spans {duration_ns:.1f} ns, not the window's "
                    f"{(stop_ps - from_ps) / 1000:.1f} ns")

    first_ns, last_ns, beats, cycles = stream.groups()
    result = {
        "name": args.name,
        "test": args.test,
        "window": args.window,
        "netlist": os.path.abspath(args.netlist),
        "period_ns": args.period_ns,
        "from_ns": from_ps / 1000,
        "duration_ns": duration_ns,
        "stream_first_ns": float(first_ns),
        "stream_last_ns": float(last_ns),
        "stream_beats": int(beats),
        "stream_cycles": int(cycles),
        "figures": {key: float(value) for key, value in FIGURE.findall(output)},
        "saif": saif,
        "scope": SCOPE.replace(".", "/"),
    }
    if result["stream_first_ns"] < 0:
        return fail(args.name, "the run carried no beat")
    with open(record, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"{args.name}: PASS {args.test} from {result['from_ns']:.1f} ns for {result['duration_ns']:.1f} ns, "
          f"{beats} beats in {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
