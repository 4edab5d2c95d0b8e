#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

RESULT = re.compile(r"^RESULT (PASS|FAIL)\b\s*(.*)$")


def main():
    parser = argparse.ArgumentParser(description="runs one of the project's small benches and judges its RESULT lines")
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cells in place of the RTL")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--source", help="a copy of the checkout whose design.json and RTL stand in for its own")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--run", action="append", default=[], metavar="LABEL=WORDS",
                        help="one simulation, with these words added to the command")
    parser.add_argument("--timeout", type=float, default=300)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise RuntimeError(f"no netlist {args.netlist}")
            design = [sim_models.kit_cells(args.platform, os.path.join(args.work, "cells.v")), args.netlist]
        elif args.patch:
            design = sim_models.patched_rtl(args.patch, args.work, args.source)
        else:
            design = sim_models.rtl_files(args.source)
        files = design + sim_models.macro_models() + sim_models.own_cells() + [os.path.abspath(args.bench)]
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
    except RuntimeError as error:
        print(f"{args.name}: FAIL cannot run: {error}")
        return 1

    runs = [run.partition("=") for run in args.run] or [("run", "", "")]
    clean = 0
    texts = []
    for label, _, words in runs:
        log = os.path.join(args.work, f"{label}.log")
        status, output = sim_models.simulate(args.simulator, files, args.top, words.split(), args.work, log,
                                             args.timeout)
        results = [match.groups() for match in map(RESULT.match, output.splitlines()) if match]
        if status is None:
            verdict = f"timed out after {args.timeout:.0f} s"
        elif not results:
            verdict = f"no RESULT line (exit {status}), see {log}"
        elif any(kind == "FAIL" for kind, _ in results):
            verdict = "; ".join(text for kind, text in results if kind == "FAIL")
        elif status != 0:
            verdict = f"exit {status}, see {log}"
        else:
            verdict = ""
            clean += 1
        texts.append(verdict or "; ".join(text for _, text in results))
        print(f"  {label}: {'FAIL' if verdict else 'PASS'} {texts[-1]}")

    passed = clean == len(runs)
    figure = texts[0] if len(runs) == 1 else f"{clean} of {len(runs)} runs clean"
    print(f"{args.name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
