#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))


def main():
    parser = argparse.ArgumentParser(description="threshold voltage mix of a netlist's standard cells")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent of all cells")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        print(f"slvt-share: FAIL cannot read {args.netlist}: {error.strerror}")
        return 1

    mix = collections.Counter()
    macros = 0
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        if "_ASAP7_75t_" not in master:
            macros += 1
            continue
        mix[next((name for name, suffix in FLAVOURS if master.endswith(suffix)), "other")] += 1

    cells = sum(mix.values())
    if cells == 0:
        print(f"slvt-share: FAIL no standard cells found in {args.netlist}")
        return 1
    for name in ("LVT", "SLVT", "RVT", "other"):
        print(f"  {name:5} {mix[name]:7d} cells {100.0 * mix[name] / cells:5.1f}%")
    print(f"  total {cells:7d} cells, {macros} macros aside")
    share = 100.0 * mix["SLVT"] / cells
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"slvt-share: {verdict} SLVT {share:.1f}% of {cells} cells (at most {args.max_slvt:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
