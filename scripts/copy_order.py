#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

RESULT = re.compile(r"^RESULT (PASS|FAIL)\b\s*(.*)$")
FIGURES = re.compile(r"^FIGURES writes=(\d+) loads=(\d+) reads=\d+ waits=([\d:,]*) latency_min_ps=(\d+) "
                     r"latency_max_ps=(\d+)")
SYNCHRONIZER = "txpm_sync.sv"


def main():
    parser = argparse.ArgumentParser(description="runs the configuration copy bench over several seeds with a "
                                                 "crossing model in place of the synchronizer, and sums its figures")
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--crossing", required=True, help="the module that stands in for txpm_sync")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", help="a copy of the checkout whose design.json and RTL stand in for its own")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--run", action="append", default=[], metavar="LABEL=WORDS",
                        help="one simulation, with these words added to the command")
    parser.add_argument("--timeout", type=float, default=300)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if args.patch:
            design = sim_models.patched_rtl(args.patch, args.work, args.source)
        else:
            design = sim_models.rtl_files(args.source)
        replaced = [name for name in design if os.path.basename(name) == SYNCHRONIZER]
        if len(replaced) != 1:
            raise RuntimeError(f"the design lists {len(replaced)} files named {SYNCHRONIZER}, not one")
        design = [os.path.abspath(args.crossing) if name in replaced else name for name in design]
        files = design + sim_models.macro_models() + sim_models.own_cells() + [os.path.abspath(args.bench)]
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
    except RuntimeError as error:
        print(f"{args.name}: FAIL cannot run: {error}")
        return 1

    runs = [run.partition("=") for run in args.run] or [("run", "", "")]
    clean = 0
    writes = loads = 0
    waits = {}
    latencies = []
    for label, _, words in runs:
        log = os.path.join(args.work, f"{label}.log")
        try:
            status, output = sim_models.simulate(args.simulator, files, args.top, words.split(), args.work, log,
                                                 args.timeout)
        except OSError as error:
            print(f"{args.name}: FAIL cannot run: {error}")
            return 1
        lines = output.splitlines()
        results = [match.groups() for match in map(RESULT.match, lines) if match]
        figures = [match.groups() for match in map(FIGURES.match, lines) if match]
        if status is None:
            verdict = f"timed out after {args.timeout:.0f} s"
        elif not results:
            verdict = f"no RESULT line (exit {status}), see {log}"
        elif any(kind == "FAIL" for kind, _ in results):
            verdict = next(text for kind, text in results if kind == "FAIL")
        elif not figures:
            verdict = f"no figures, see {log}"
        elif status != 0:
            verdict = f"exit {status}, see {log}"
        else:
            verdict = ""
            clean += 1
        if figures:
            run_writes, run_loads, run_waits, low, high = figures[-1]
            writes += int(run_writes)
            loads += int(run_loads)
            for pair in filter(None, run_waits.split(",")):
                count, _, times = pair.partition(":")
                waits[int(count)] = waits.get(int(count), 0) + int(times)
            if int(run_writes):
                latencies += [int(low), int(high)]
        text = verdict or results[-1][1]
        print(f"  {label}: {'FAIL' if verdict else 'PASS'} {text}")

    passed = clean == len(runs) and writes > 0
    spread = ", ".join(f"{count}: {waits[count]}" for count in sorted(waits))
    most = max(waits) if waits else 0
    latency = f"latency {min(latencies)} to {max(latencies)} ps" if latencies else "no latency"
    print(f"{args.name}: {'PASS' if passed else 'FAIL'} {writes} writes, {loads} loads, at most {most} wait states "
          f"({spread}), {latency}, {clean} of {len(runs)} runs clean")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
