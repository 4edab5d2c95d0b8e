"""Judges a trial of the block's views at the top and writes its tables.

    python3 trial/trial_report.py wrapper MODEL.lib WRAPPER.v
    python3 trial/trial_report.py report --work DIR --settings trial/settings.tcl [--flat]
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_views  # noqa: E402

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
FLAT_TOLERANCE = 4.0

# port budgets outside the block, in ps: kind, clock, maximum, minimum
INTERFACES = [
    ("stream in", re.compile(r"s_axis_"), "input", "clk", 311.0, 0.0),
    ("stream out", re.compile(r"m_axis_"), "output", "clk", 356.0, 0.0),
    ("alarms", re.compile(r"alarm_"), "output", "clk", 444.0, 0.0),
    ("apb in", re.compile(r"apb_(psel|penable|pwrite|paddr|pwdata|pstrb)"), "input", "pclk", 2000.0, 0.0),
    ("apb out", re.compile(r"apb_(prdata|pready|pslverr)"), "output", "pclk", 2000.0, 0.0),
]
RESETS = {"rst_n": 889.0, "presetn": 5000.0}
SHIFT_PERIOD = 10000.0
SHIFT_UNCERTAINTY = (27.0, 10.0)
SCAN_BUDGET = 3000.0


class Unreadable(Exception):
    pass


def settings(path):
    text = Path(path).read_text()
    values = dict(re.findall(r"^set trial\((\w+)\) ([-0-9.]+)\s*$", text, re.M))
    try:
        return {name: float(values[name]) for name in
                ("insertion_ss", "insertion_ff", "apb_insertion_ss", "apb_insertion_ff")}
    except KeyError as missing:
        raise Unreadable(f"{path}: no trial({missing.args[0]})")


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is no number")


def read_top(path):
    rows = {"pin": {}, "edge": {}, "reset": {}, "clock": {}, "worst": {}}
    done = False
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    if not lines:
        raise Unreadable(f"{path}: missing or empty")
    for number_, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        if fields[0] == "pin" and len(fields) == 6:
            rows["pin"][(fields[1], fields[2])] = (fields[3], number(fields[4], where), number(fields[5], where))
        elif fields[0] == "edge" and len(fields) == 5:
            rows["edge"][(fields[1], fields[2])] = (number(fields[3], where), number(fields[4], where))
        elif fields[0] == "reset" and len(fields) == 5:
            rows["reset"][(fields[1], fields[2])] = float("inf") if fields[3] == "none" else number(fields[3], where)
        elif fields[0] == "clock" and len(fields) in (4, 6):
            rows["clock"][(fields[1], fields[2])] = [number(word, where) for word in fields[3:]]
        elif fields[0] == "worst" and len(fields) == 3:
            rows["worst"][fields[1]] = number(fields[2], where)
        elif fields[0] == "instances" and len(fields) == 2:
            rows["instances"] = int(fields[1])
        elif fields == ["done"]:
            done = True
        else:
            raise Unreadable(f"{where}: {line}")
    if not done:
        raise Unreadable(f"{path}: the session ended early")
    return rows


def read_layout(path):
    text = Path(path).read_text() if Path(path).exists() else ""
    found = {}
    for key, pattern in (("drc", r"^trial: drc (\d+) violations"), ("wiring", r"^trial: wiring (\d+) faults"),
                         ("supply", r"^trial: supply (\d+) of (\d+) instance supply ports")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise Unreadable(f"{path}: no line for {key}")
        found[key] = tuple(int(value) for value in match.groups())
    found["unreached"] = re.findall(r"^trial: unreached (\S+)", text, re.M)
    found["supply_open"] = re.findall(r"^trial: supply open (.+)$", text, re.M)
    found["die"] = re.search(r"^trial: die .*$", text, re.M)[0] if re.search(r"^trial: die", text, re.M) else ""
    return found


def interface(name):
    for entry in INTERFACES:
        if entry[1].match(name):
            return entry
    return None


def judge_func(work, latency, faults, lines):
    """Outside delay of each port with model arcs, from the top and the model alone."""
    worst = {}
    hold_stream = {}
    for corner in CORNERS:
        model = check_views.read_rows(work / f"model_{corner}.tsv")["port"]
        top = read_top(work / f"top_func_{corner}.tsv")
        for (inst, pin), (direction, setup_top, hold_top) in sorted(top["pin"].items()):
            entry = interface(pin)
            if entry is None:
                continue
            kind, _, expected, clock, budget, least = entry
            if pin not in model:
                faults.append(f"{inst}/{pin} has no row in the model's timing at {corner}")
                continue
            if abs(setup_top) == float("inf") and abs(hold_top) == float("inf"):
                continue
            setup_model, hold_model = (check_views.slack(value) for value in model[pin][1:3])
            if setup_model is None or hold_model is None:
                faults.append(f"{inst}/{pin} is untimed in the model at {corner}")
                continue
            # the model's budgets count from the clock at the block's pin; the
            # spec's from the block's registers, one insertion later
            shift = latency[f"{'apb_' if clock == 'pclk' else ''}insertion_{corner}"]
            shift = -shift if expected == "input" else shift
            outside = budget - (setup_top - setup_model) + shift
            outside_min = hold_top - hold_model + shift
            key = (kind, corner)
            low = worst.setdefault(key, {"max": None, "min": None, "setup": None, "hold": None, "ports": 0})
            low["ports"] += 1
            if low["max"] is None or outside > low["max"][0]:
                low["max"] = (outside, f"{inst}/{pin}")
            if low["min"] is None or outside_min < low["min"][0]:
                low["min"] = (outside_min, f"{inst}/{pin}")
            if low["setup"] is None or setup_top < low["setup"][0]:
                low["setup"] = (setup_top, f"{inst}/{pin}")
            if low["hold"] is None or hold_top < low["hold"][0]:
                low["hold"] = (hold_top, f"{inst}/{pin}")
            if outside > budget + 1e-6:
                faults.append(f"{inst}/{pin} {kind} at {corner}: outside delay {outside:.1f} ps over {budget:.0f}")
            if outside_min < least - 1e-6:
                faults.append(f"{inst}/{pin} {kind} at {corner}: outside minimum {outside_min:.1f} ps under {least:.0f}")
            if kind == "stream in":
                hold_stream.setdefault(corner, []).append((hold_top, hold_model, f"{inst}/{pin}"))
    lines.append("interface\tcorner\tports\tworst setup slack (ps)\tworst hold slack (ps)\t"
                 "outside delay used (ps)\tbudget (ps)\toutside minimum (ps)\tat")
    for (kind, corner), low in worst.items():
        budget = next(entry[4] for entry in INTERFACES if entry[0] == kind)
        lines.append(f"{kind}\t{corner}\t{low['ports']}\t{low['setup'][0]:.1f}\t{low['hold'][0]:.1f}\t"
                     f"{low['max'][0]:.1f}\t{budget:.0f}\t{low['min'][0]:.1f}\t{low['max'][1]}, {low['min'][1]}")
    for corner, rows in hold_stream.items():
        hold_top, hold_model, where = min(rows)
        lines.append(f"stream-input hold at {corner}: {hold_top:.1f} ps at the top ({where}), "
                     f"{hold_model:.1f} ps in the model with a 0 outside minimum from the pin")
    return worst


def judge_direct(work, faults, lines):
    """Resets in both modes, and scan ports in shift, timed as paths of their own."""
    lines.append("port\tmode\tcorner\toutside delay (ps)\tbudget (ps)\toutside minimum (ps)\tat")
    for corner in CORNERS:
        for mode in MODES:
            top = read_top(work / f"top_{mode}_{corner}.tsv")
            for name, period in RESETS.items():
                budget = period if mode == "func" else SHIFT_PERIOD
                values = [(time, inst) for (inst, pin), time in top["reset"].items() if pin == name]
                if len(values) != top["instances"]:
                    faults.append(f"{name} has {len(values)} rows for {top['instances']} instances in {mode} at {corner}")
                    continue
                time, inst = max(values)
                lines.append(f"{name}\t{mode}\t{corner}\t{time:.1f}\t{budget:.0f}\t\t{inst}")
                if time > budget:
                    faults.append(f"{inst}/{name} in {mode} at {corner}: {time:.1f} ps over {budget:.0f}")
            if mode != "shift":
                continue
            for group, pattern in (("scan_in", r"scan_in\["), ("scan_out", r"scan_out\["), ("scan_en", r"scan_en$")):
                found = [(SHIFT_PERIOD - SHIFT_UNCERTAINTY[0] - setup, hold + SHIFT_UNCERTAINTY[1], f"{inst}/{pin}")
                         for (inst, pin), (_, setup, hold) in top["pin"].items() if re.match(pattern, pin)]
                if not found:
                    faults.append(f"no {group} rows in shift at {corner}")
                    continue
                outside = max(found)
                outside_min = min(found, key=lambda row: row[1])
                lines.append(f"{group}\tshift\t{corner}\t{outside[0]:.1f}\t{SCAN_BUDGET:.0f}\t{outside_min[1]:.1f}\t"
                             f"{outside[2]}, {outside_min[2]}")
                if outside[0] > SCAN_BUDGET:
                    faults.append(f"{outside[2]} in shift at {corner}: {outside[0]:.1f} ps over {SCAN_BUDGET:.0f}")
                if outside_min[1] < 0:
                    faults.append(f"{outside_min[2]} in shift at {corner}: outside minimum {outside_min[1]:.1f} ps")


def judge_clocks(work, lines):
    lines.append("clock\tcorner\tinstance pins (ps)\tlaunching banks, mean (ps)\tcapturing banks, mean (ps)")
    for corner in CORNERS:
        top = read_top(work / f"top_func_{corner}.tsv")
        for clock in ("clk", "pclk"):
            pins = [values[0] for (inst, name), values in top["clock"].items()
                    if name == clock and inst.startswith("u_txpm")]
            if not pins:
                continue
            middle = sum(pins) / len(pins)
            sides = []
            for side in ("launch", "capture"):
                found = top["clock"].get((side, clock))
                sides.append(f"{found[0]:.1f} ({found[0] - middle:+.1f})" if found else "")
            lines.append(f"{clock}\t{corner}\t{min(pins):.1f} to {max(pins):.1f}\t{sides[0]}\t{sides[1]}")


def judge_flat(work, faults, lines):
    lines.append("corner\tmode\tpins\tworst setup difference (ps)\tat\tworst hold difference (ps)\tat")
    # the models describe mode func alone, so shift is not compared
    for corner in CORNERS:
        for mode in ("func",):
            model = read_top(work / f"model_in_router_{mode}_{corner}.tsv")
            flat = read_top(work / f"flat_{mode}_{corner}.tsv")
            differences = {"setup": (0.0, ""), "hold": (0.0, "")}
            compared = 0
            for key, (setup, hold) in model["edge"].items():
                if key not in flat["edge"]:
                    faults.append(f"{'/'.join(key)} is not timed flat in {mode} at {corner}")
                    continue
                # the models have no arcs at the scan ports, and fold the
                # clock insertion into the resets' setup arcs, which their
                # bound ignores flat
                if key[1].startswith("scan") or key[1] in RESETS:
                    continue
                compared += 1
                for check, value, other in (("setup", setup, flat["edge"][key][0]), ("hold", hold, flat["edge"][key][1])):
                    if abs(value) > 1e9 or abs(other) > 1e9:
                        continue
                    difference = value - other
                    if abs(difference) > abs(differences[check][0]):
                        differences[check] = (difference, "/".join(key))
                    if abs(difference) > FLAT_TOLERANCE:
                        faults.append(f"{'/'.join(key)} {check} in {mode} at {corner}: {value:.1f} ps with the "
                                      f"model, {other:.1f} ps flat ({difference:+.1f})")
            lines.append(f"{corner}\t{mode}\t{compared}\t{differences['setup'][0]:+.1f}\t{differences['setup'][1]}\t"
                         f"{differences['hold'][0]:+.1f}\t{differences['hold'][1]}")


def report(options):
    work = Path(options.work)
    faults = []
    lines = []
    try:
        latency = settings(options.settings)
        if options.flat:
            judge_flat(work, faults, lines)
        else:
            layout = read_layout(work / "layout.log")
            lines.append(layout["die"])
            drc, = layout["drc"]
            wiring, = layout["wiring"]
            joined, ports = layout["supply"]
            lines.append(f"router check: {drc} violations, {wiring} wiring faults; "
                         f"supply: {joined} of {ports} instance supply ports joined to a pad")
            for pin in layout["unreached"]:
                faults.append(f"{pin} is not reached")
            if drc:
                faults.append(f"{drc} violations in the router's check")
            if wiring:
                faults.append(f"{wiring} wiring faults")
            for port in layout["supply_open"]:
                faults.append(f"{port} is not joined to a pad")
            if joined != ports or not ports:
                faults.append(f"{ports - joined} of {ports} supply ports are open")
            judge_clocks(work, lines)
            judge_func(work, latency, faults, lines)
            judge_direct(work, faults, lines)
            for corner in CORNERS:
                for mode in MODES:
                    top = read_top(work / f"top_{mode}_{corner}.tsv")
                    for kind, value in top["worst"].items():
                        lines.append(f"worst {'setup' if kind == 'max' else 'hold'} slack of the top, {mode} "
                                     f"at {corner}: {value:.1f} ps")
                        if value < 0:
                            faults.append(f"the top misses {'setup' if kind == 'max' else 'hold'} in {mode} at "
                                          f"{corner} by {-value:.1f} ps")
    except (Unreadable, check_views.Unreadable, OSError) as error:
        faults.append(f"unreadable: {error}")
    name = "trial-flat" if options.flat else "trial"
    table = work / f"{name}.txt"
    table.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"{name}: {line}")
    for fault in faults:
        print(f"{name}: FAIL {fault}")
    print(f"{name}: {'PASS' if not faults else f'FAIL {len(faults)} faults'}, tables in {table}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("model")
    wrapper.add_argument("output")
    judged = commands.add_parser("report")
    judged.add_argument("--work", required=True)
    judged.add_argument("--settings", required=True)
    judged.add_argument("--flat", action="store_true")
    options = parser.parse_args()
    if options.command == "wrapper":
        check_views.write_wrapper(check_views.lib_ports(options.model), options.output)
        return 0
    return report(options)


if __name__ == "__main__":
    sys.exit(main())
