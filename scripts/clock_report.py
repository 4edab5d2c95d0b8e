#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import statistics
import sys

CORNERS = ("ss", "tt", "ff")
TYPICAL_SLEW_PS = 60.0
PORT_SKEW_PS = 30.0
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class Scene:
    def __init__(self, path):
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.mode, _, self.corner = self.name.rpartition("_")
        self.rows = collections.defaultdict(list)
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                self.rows[words[0]].append(words[1:])
        if "done" not in self.rows:
            raise RuntimeError(f"{path} is incomplete")
        self.propagated = self.rows["clocks"] == [["propagated"]]

    def one(self, key):
        if not self.rows[key]:
            raise RuntimeError(f"{self.name} has no {key} row")
        return self.rows[key][0]


# the cells of a library, {(cell, pin): max transition in ps} and the
# library's default
def liberty_limits(path, cache={}):
    if path in cache:
        return cache[path]
    opener = gzip.open if path.endswith(".gz") else open
    unit, default, limits, cells = 1.0, None, {}, set()
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            if match := re.match(r'\s*time_unit\s*:\s*"?(\w+)"?', line):
                unit = TIME_UNITS.get(match.group(1), 1.0)
            elif match := re.match(r"\s*default_max_transition\s*:\s*([0-9.eE+-]+)", line):
                default = float(match.group(1))
            elif match := re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line):
                cell, cell_depth = match.group(1), depth + 1
                cells.add(cell)
            elif match := re.match(r"\s*pin\s*\(\s*\"?([\w.\[\]]+)\"?\s*\)", line):
                pin, pin_depth = match.group(1), depth + 1
            elif (match := re.match(r"\s*max_transition\s*:\s*([0-9.eE+-]+)", line)) and pin:
                limits[(cell, pin)] = float(match.group(1)) * unit
            depth += line.count("{") - line.count("}")
            if pin and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None
    cache[path] = (cells, limits, default * unit if default is not None else None)
    return cache[path]


def kit_limit(scene, master, pin):
    for library, in scene.rows["library"]:
        cells, limits, default = liberty_limits(library)
        if master in cells:
            return limits.get((master, pin), default)
    return None


def utilization(scenes, label):
    # the 56% target is the starting utilization that sized the core, which
    # check-floorplan holds on the placed design; here it is only reported
    percent, cells, macros, core, target = map(float, scenes[0].one("utilization"))
    print(f"utilization: {percent:.1f}% of the core (cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core:.0f} um2) on {label}, against {target:g}% at the floorplan")
    return True


def clock_slew(scenes):
    passed = True
    for scene in scenes:
        sdc = [float(value) for value, in scene.rows["sdc_clock_slew"]]
        over, worst, count = [], None, 0
        for name, master, pin, slew in scene.rows["slew"]:
            name, slew = name.replace("\\", ""), float(slew)
            limits = list(sdc)
            if scene.corner == "tt":
                limits.append(TYPICAL_SLEW_PS)
            elif not sdc:
                kit = kit_limit(scene, master, pin)
                if kit is not None:
                    limits.append(kit)
            count += 1
            if not limits:
                over.append((slew, name, None))
                continue
            limit = min(limits)
            if worst is None or slew - limit > worst[0] - worst[2]:
                worst = (slew, name, limit)
            if slew > limit:
                over.append((slew, name, limit))
        if worst is None:
            print(f"  {scene.name}: FAIL no clock pin found")
            passed = False
            continue
        verdict = "PASS" if not over and scene.propagated else "FAIL"
        note = "" if scene.propagated else ", no clock tree (ideal clocks)"
        unlimited = sum(1 for _, _, limit in over if limit is None)
        note += f", {unlimited} pins with no limit found" if unlimited else ""
        print(f"  {scene.name}: {verdict} worst {worst[0]:.1f} ps at {worst[1]} against {worst[2]:.0f} ps, "
              f"{len(over)} of {count} pins over{note}")
        passed = passed and verdict == "PASS"
    print(f"clock-slew: {'PASS' if passed else 'FAIL'} every clock network pin in {len(scenes)} scenes "
          f"(TT {TYPICAL_SLEW_PS:g} ps, SS and FF the SDC's clock-path limit or Liberty's)")
    return passed


def arrivals(scene):
    by_clock = collections.defaultdict(dict)
    ports = collections.defaultdict(set)
    for clock, pin, arrival, role in scene.rows["arrival"]:
        by_clock[clock][pin] = float(arrival)
        if role == "port":
            ports[clock].add(pin)
    return by_clock, ports


def port_skew(scenes):
    passed, figures = True, []
    for scene in scenes:
        by_clock, ports = arrivals(scene)
        for clock, pins in sorted(by_clock.items()):
            mean = statistics.mean(pins.values())
            apart = sorted((abs(pins[pin] - mean), pin) for pin in ports[clock])
            if not apart:
                continue
            off, pin = apart[-1]
            over = sum(1 for gap, _ in apart if gap > PORT_SKEW_PS)
            verdict = "PASS" if over == 0 and scene.propagated else "FAIL"
            note = "" if scene.propagated else ", no clock tree (ideal clocks)"
            print(f"  {scene.name} {clock}: {verdict} {off:.1f} ps at {pin} from the mean {mean:.1f} ps, "
                  f"{over} of {len(apart)} port registers over{note}")
            figures.append(off)
            passed = passed and verdict == "PASS"
    worst = f"worst {max(figures):.1f} ps" if figures else "no port register found"
    passed = passed and bool(figures)
    print(f"port-skew: {'PASS' if passed else 'FAIL'} {worst} from the mean arrival, at most {PORT_SKEW_PS:g} ps")
    return passed


def insertion(scenes):
    passed, figures = True, []
    for scene in scenes:
        by_clock, _ = arrivals(scene)
        for clock, pins in sorted(by_clock.items()):
            values = list(pins.values())
            verdict = "PASS" if scene.propagated else "FAIL"
            note = "" if scene.propagated else ", no clock tree (ideal clocks)"
            print(f"  {scene.name} {clock}: {verdict} mean {statistics.mean(values):.1f} ps, "
                  f"{min(values):.1f} to {max(values):.1f} ps over {len(values)} registers{note}")
            figures.append(max(values))
            passed = passed and verdict == "PASS"
    passed = passed and bool(figures)
    figure = f"latest {max(figures):.1f} ps" if figures else "no register found"
    print(f"clock-insertion: {'PASS' if passed else 'FAIL'} {figure}, measured on a built tree only")
    return passed


def smoother(scenes):
    passed, figures = True, []
    for corner in ("ss", "ff"):
        scene = next((one for one in scenes if one.mode == "func" and one.corner == corner), None)
        if scene is None or not scene.rows["smoother"]:
            print(f"  func {corner}: FAIL no smoother state path found")
            passed = False
            continue
        slack, start, end, registers = scene.one("smoother")
        slack = float(slack)
        conditions = f"{scene.one('parasitics')[0]} parasitics, {scene.one('clocks')[0]} clocks"
        print(f"  func {corner}: {'PASS' if slack >= 0 else 'FAIL'} {slack:+.1f} ps from {start} to {end} "
              f"({registers} state registers, {conditions})")
        figures.append(f"{corner.upper()} {slack:+.1f} ps")
        passed = passed and slack >= 0
    print(f"smoother-slack: {'PASS' if passed else 'FAIL'} setup slack {', '.join(figures) or 'not measured'}")
    return passed


def scan_enable(scenes):
    passed, figures = True, []
    shift = [one for one in scenes if one.mode == "shift"]
    for scene in shift:
        if not scene.rows["scan_enable_pins"]:
            print(f"  {scene.name}: FAIL scan_en was not released (no rows)")
            passed = False
            continue
        flops, gates = map(int, scene.one("scan_enable_pins"))
        faults = []
        worst = {}
        for check in ("setup", "hold"):
            rows = scene.rows[f"scan_enable_{check}"]
            if sorted(edge for edge, *_ in rows) != ["fall", "rise"]:
                faults.append(f"{check} rows {rows}")
                continue
            for edge, slack, endpoint, arrival in rows:
                if slack == "none":
                    faults.append(f"no {check} path from a {edge} of scan_en")
                    continue
                if float(slack) < 0:
                    faults.append(f"{check} {float(slack):+.1f} ps at {endpoint} ({edge})")
                if check not in worst or float(slack) < worst[check][0]:
                    worst[check] = (float(slack), endpoint, edge, float(arrival))
        over, slew_worst = [], None
        for name, master, pin, slew in scene.rows["scan_enable_slew"]:
            limit = kit_limit(scene, master, pin)
            if limit is None:
                faults.append(f"no slew limit found for {master}/{pin}")
                continue
            slew = float(slew)
            if slew_worst is None or slew - limit > slew_worst[0] - slew_worst[2]:
                slew_worst = (slew, name.replace("\\", ""), limit)
            if slew > limit:
                over.append(name)
        if over:
            faults.append(f"{len(over)} pins of the tree over their slew limit, first {over[0]}")
        violations = int(scene.one("scan_enable_violations")[0])
        if violations:
            faults.append(f"{violations} slew, load or fanout violations with scan_en released")
        if flops == 0 or gates == 0:
            faults.append(f"scan_en reaches {flops} scan flops and {gates} clock gates")
        verdict = "FAIL" if faults or not scene.propagated else "PASS"
        text = f"  {scene.name}: {verdict} {flops} scan flops and {gates} clock gates"
        if "setup" in worst and "hold" in worst and slew_worst:
            setup, hold = worst["setup"], worst["hold"]
            text += (f", setup {setup[0]:+.1f} ps ({setup[2]}, at {setup[1]}, arriving {setup[3]:.1f} ps), "
                     f"hold {hold[0]:+.1f} ps ({hold[2]}, at {hold[1]}), worst slew {slew_worst[0]:.1f} ps "
                     f"against {slew_worst[2]:.0f} ps on {len(scene.rows['scan_enable_slew'])} tree pins "
                     f"of {scene.one('scan_enable_nets')[0]} nets")
            figures.append(f"{scene.corner.upper()} setup {setup[0]:+.1f} ps, hold {hold[0]:+.1f} ps")
        print(text)
        for fault in faults[:10]:
            print(f"  {scene.name}: {fault}")
        passed = passed and verdict == "PASS"
    if not shift:
        print("  FAIL no shift scene")
        passed = False
    print(f"scan-enable: {'PASS' if passed else 'FAIL'} {'; '.join(figures) or 'not measured'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="judges the rows of scripts/clock_tree.tcl")
    parser.add_argument("check", choices=("clock-tree", "smoother-slack", "scan-enable"))
    parser.add_argument("rows", nargs="+", help="one file of rows for each mode and corner, named MODE_CORNER.tsv")
    parser.add_argument("--label", default="the layout")
    args = parser.parse_args()
    try:
        scenes = [Scene(path) for path in args.rows]
        missing = {(mode, corner) for mode in {one.mode for one in scenes} for corner in CORNERS} - \
            {(one.mode, one.corner) for one in scenes}
        if missing:
            raise RuntimeError("no rows for " + " ".join(f"{mode}_{corner}" for mode, corner in sorted(missing)))
        if args.check == "smoother-slack":
            return 0 if smoother(scenes) else 1
        if args.check == "scan-enable":
            return 0 if scan_enable(scenes) else 1
        results = [utilization(scenes, args.label), port_skew(scenes), insertion(scenes), clock_slew(scenes)]
    except (RuntimeError, OSError, ValueError) as error:
        print(f"{args.check}: FAIL cannot run: {error}")
        return 1
    ideal = "" if all(one.propagated for one in scenes) else ", which has no clock tree (ideal clocks)"
    print(f"clock-tree: {'PASS' if all(results) else 'FAIL'} {sum(results)} of {len(results)} checks pass "
          f"on {args.label}{ideal}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
