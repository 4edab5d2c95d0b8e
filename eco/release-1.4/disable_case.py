#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import sim_models


def main():
    parser = argparse.ArgumentParser(description="runs the revision 2 bench's disable run on a design and judges it")
    parser.add_argument("--name", required=True)
    parser.add_argument("--source", required=True, help="the patched copy, whose design.json names the bench")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="a folder of RTL that stands in for the copy's")
    parser.add_argument("--netlist", help="a netlist that stands in for the copy's RTL, with the kit's cells")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--message", help="with --expect fail, the first error must match this")
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        with open(os.path.join(args.source, "design.json")) as handle:
            design = json.load(handle)
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise RuntimeError(f"no netlist {args.netlist}")
            rtl = [sim_models.kit_cells(args.platform, os.path.join(args.work, "cells.v")), args.netlist]
        else:
            rtl = list(design["files"])
            if args.rtl:
                rtl = [os.path.join(args.rtl, os.path.basename(name)) for name in rtl]
        files = rtl + sim_models.macro_models() + sim_models.own_cells() + design["bench"]["files"]
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"{args.name}: FAIL cannot run: {error}")
        return 1

    log = os.path.join(args.work, "disable.log")
    status, output = sim_models.simulate(args.simulator, files, design["bench"]["top"], ["+test=disable"],
                                         args.work, log, args.timeout)
    lines = output.splitlines()
    passed = status == 0 and any(line.startswith("BENCH PASS") for line in lines)
    errors = [line.strip() for line in lines if re.search(r"error|BENCH FAIL", line, re.IGNORECASE)]
    first = errors[0] if errors else ""
    if status is None:
        print(f"{args.name}: FAIL the run timed out after {args.timeout:.0f} s, see {log}")
        return 1
    if args.expect == "pass":
        print(f"{args.name}: {'PASS' if passed else 'FAIL'} the disable run {'passes' if passed else 'fails'}"
              f"{'' if passed else ': ' + first}")
        return 0 if passed else 1
    if passed:
        print(f"{args.name}: FAIL the disable run passed, see {log}")
        return 1
    if not first or (args.message and not re.search(args.message, first)):
        print(f"{args.name}: FAIL the disable run failed, but not as expected: {first or 'no error line'}, see {log}")
        return 1
    print(f"{args.name}: PASS the disable run fails: {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
