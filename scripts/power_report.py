#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_baseline
import power_split

INSTANCES = 16
ESTIMATED = ", memories estimated"
GROUPS = ["clock", "sequential", "combinational", "macro"]
CHECK_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
LABELS = {"workload-run": "workload, whole run", "workload-stream": "workload, stream window",
          "rate-run": "983.04 Msps, whole run", "rate-stream": "983.04 Msps, stream window"}
FLOW_ROWS = ["workload-stream", "workload-run", "rate-stream"]
CHIP_ROWS = ["workload-stream", "rate-stream"]
DESIGN_LINE = re.compile(r"^power: (\S+) (\S+) design ((?:\S+ ){23}\S+)\s*$", re.M)
ORIGINS_LINE = re.compile(r"^power: (\S+) (\S+) origins (.*)$", re.M)
WINDOW_NOTE = re.compile(r"activity is counted from ([-0-9.]+) to ([-0-9.]+) ns of the run's ([0-9.]+)")
TOTAL_ITEM = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)")
ROUNDING_NS = 0.2


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return ("   " + "  ".join(cells)).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows]
                     + [rule, ""])


def part(name):
    return f".. part: {name}\n"


def mw(value, digits=3):
    return f"{value * 1e3:,.{digits}f}"


def um2(value):
    return f"{value:,.2f}"


def percent(new, old):
    return f"{100.0 * (new - old) / old:+.1f}%" if old else "n/a"


def check_close(what, measured, expected, tolerance):
    if abs(measured - expected) > tolerance * max(abs(expected), 1e-9):
        raise RuntimeError(f"{what}: {measured:.6g} against {expected:.6g}")


# the span that the power check counted, as (start, end) in ns; it must be
# the workload's stream window, which the check states in a note and a full
# run also gives as the bench's figures
def counted_window(run, check, figures, top):
    spans = []
    for note in check.get("notes", []):
        found = WINDOW_NOTE.search(note)
        if found:
            spans.append(("the check's note", float(found.group(1)), float(found.group(2))))
    if "bench_workload_start_ns" in top and "bench_workload_end_ns" in top:
        spans.append(("the bench's figures", top["bench_workload_start_ns"], top["bench_workload_end_ns"]))
    if not spans:
        raise RuntimeError(f"the power check of {run} names no window and the run has no bench figures, "
                           f"so the span it counted ({figures['workload_ns']:,.1f} ns) is unknown")
    source, start, end = spans[0]
    for other, other_start, other_end in spans[1:]:
        if abs(other_start - start) > ROUNDING_NS or abs(other_end - end) > ROUNDING_NS:
            raise RuntimeError(f"{source} of {run} gives {start} to {end} ns, {other} {other_start} to {other_end} ns")
    if abs(figures["workload_ns"] - (end - start)) > ROUNDING_NS:
        raise RuntimeError(f"the power check of {run} counted {figures['workload_ns']:,.1f} ns, not the stream "
                           f"window of {end - start:,.1f} ns ({start} to {end} ns)")
    return start, end


def main():
    parser = argparse.ArgumentParser(description="writes the power tables from sign-off and the flow's report")
    parser.add_argument("--run", required=True, help="name of the sign-off run in the tables")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--allowances", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--activities", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--baseline", required=True, help="standard cells of the last release by lane and unit")
    parser.add_argument("--area-limit-um2", type=float, required=True,
                        help="largest standard-cell area without the spare cells")
    parser.add_argument("--power-limit-mw", type=float, required=True,
                        help="largest standard-cell power with the spare cells")
    parser.add_argument("--target", required=True, help="make target named in the tables' first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    corners = args.corners.split()
    activities = args.activities.split()

    try:
        if "tt" not in corners:
            raise RuntimeError("the tables need the flow's figures at TT")

        # sign-off's power check
        with open(os.path.join(args.signoff, "report.json")) as handle:
            report = json.load(handle)
        check = report.get("checks", {}).get("power")
        if check is None:
            raise RuntimeError(f"report.json of {args.run} has no power check")
        if check.get("status") != "pass":
            raise RuntimeError(f"the power check of {args.run} did not pass ({check.get('status')})")
        figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
        absent = [name for name in CHECK_FIGURES if name not in figures]
        if absent:
            raise RuntimeError(f"the power check of {args.run} has no {' '.join(absent)}")
        top = report.get("figures", {})
        for name in CHECK_FIGURES:
            if name in top:
                check_close(f"{name} of {args.run} against its power check", top[name], figures[name], 1e-9)

        items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
        total_item = TOTAL_ITEM.search(items.get("total", ""))
        if not total_item:
            raise RuntimeError(f"the power check of {args.run} names no run, mode and corner")
        test, mode, corner = total_item.groups()
        if test != "test=workload" or corner != "TT":
            raise RuntimeError(f"the power check of {args.run} ran {test} at {corner}, not the workload at TT")
        start_ns, end_ns = counted_window(args.run, check, figures, top)
        if "period_clk_ns" in top:
            check_close(f"clk period of {args.run}", top["period_clk_ns"], args.period_ns, 1e-6)

        shares, groups, kinds = power_split.load(args.netlist, args.platform)
        allowance = power_split.allowances(args.allowances)
        by_group = {instance: {group: 1.0} for instance, group in groups.items()}
        by_kind = {instance: {kind: 1.0} for instance, kind in kinds.items()}

        signoff_table = power_split.read_table(os.path.join(args.signoff, "power", "instances.tsv"))
        signoff_units, signoff_total = power_split.sums(signoff_table, shares, allowance)
        signoff_groups, _ = power_split.sums(signoff_table, by_group, allowance)
        signoff_kinds, _ = power_split.sums(signoff_table, by_kind, allowance)

        # the split must give sign-off's own figures back
        check_close("sum of the instances against power_mw", signoff_total[5] * 1e3, figures["power_mw"], 1e-4)
        for index, name in enumerate(["internal", "switching", "leakage"]):
            check_close(f"{name} power", signoff_total[index] * 1e3, figures[f"{name}_power_mw"], 1e-4)
        for group in GROUPS:
            check_close(f"{group} power", signoff_groups[group][5] * 1e3, figures[f"{group}_power_mw"], 1e-3)

        # standard cells by unit, this run beside the baseline
        cells, cell_count, spare_count = power_baseline.standard_cells(shares, signoff_table,
                                                                       power_baseline.masters(args.platform))
        cell_area, cell_mw = power_baseline.check_totals(args.run, report, cells, cell_count)
        baseline_run, baseline = power_baseline.read(args.baseline)
        sides = [(f"the baseline {args.baseline}", baseline), (args.run, cells)]
        for (name, units), (other_name, other) in [sides, sides[::-1]]:
            absent = [unit if lane is None else f"{unit} (lane {lane})" for lane, unit in units
                      if (lane, unit) not in other]
            if absent:
                raise RuntimeError(f"{name} has units that {other_name} lacks: {', '.join(absent)}")

        # the flow's activity
        records = {}
        for activity in activities:
            with open(os.path.join(args.folder, "activity", f"{activity}.json")) as handle:
                records[activity] = json.load(handle)
        for name in FLOW_ROWS + ["workload-run"]:
            if name not in records:
                raise RuntimeError(f"the tables need the {name} activity")
        stream = records["workload-stream"]
        if abs(stream["from_ns"] - start_ns) > ROUNDING_NS or \
                abs(stream["from_ns"] + stream["duration_ns"] - end_ns) > ROUNDING_NS:
            raise RuntimeError(f"the flow's workload window runs from {stream['from_ns']} ns for "
                               f"{stream['duration_ns']} ns, sign-off's from {start_ns} to {end_ns} ns")

        bench = records["workload-run"]["figures"]
        if "samples_per_cycle" not in bench and "bench_samples_per_cycle" not in top:
            raise RuntimeError("neither the bench nor sign-off gives the workload's samples per cycle")
        per_cycle = top.get("bench_samples_per_cycle", bench.get("samples_per_cycle"))
        if "samples_per_cycle" in bench:
            check_close("samples per cycle of the flow's run against sign-off's", bench["samples_per_cycle"],
                        per_cycle, 1e-6)

        # the flow's power sessions
        flow = {}
        for corner in corners:
            with open(os.path.join(args.folder, "flow", f"{corner}.log")) as handle:
                log = handle.read()
            designs = {(name, found_corner): [float(value) for value in values.split()]
                       for name, found_corner, values in DESIGN_LINE.findall(log)}
            origins = {(name, found_corner): text.split() for name, found_corner, text in ORIGINS_LINE.findall(log)}
            for activity in activities:
                key = (activity, corner)
                if key not in designs or key not in origins:
                    raise RuntimeError(f"the {corner} session has no figures for {activity}")
                counts = dict(zip(origins[key][0::2], map(int, origins[key][1::2])))
                pins = sum(counts.values())
                annotated = counts.get("saif", 0)
                if pins == 0 or annotated < 0.95 * pins:
                    raise RuntimeError(f"{activity} at {corner}: {annotated} of {pins} pins take the simulation")
                rows = power_split.read_table(os.path.join(args.folder, "flow", f"{activity}_{corner}.tsv"))
                units, total = power_split.sums(rows, shares, {})
                grouped, _ = power_split.sums(rows, by_group, {})
                check_close(f"{activity} at {corner}, instances against the design total", total[3],
                            designs[key][3], 1e-6)
                flow[key] = {"units": units, "total": total, "groups": grouped, "pins": pins,
                             "annotated": annotated}
    except (OSError, RuntimeError, ValueError, KeyError, TypeError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        print(f"power-report: FAIL {error}")
        return 1

    total_allowance = signoff_total[4]
    signoff_w = figures["power_mw"] / 1e3
    rate_gsps = per_cycle / args.period_ns
    energy_signoff_pj = figures["power_mw"] / rate_gsps
    window = f"{start_ns:,.1f} to {end_ns:,.1f} ns"

    # flow totals carry sign-off's allowance, in the total and the macros
    def flow_power(key):
        return flow[key]["total"][3] + total_allowance

    def energy_pj(key):
        record = records[key[0]]
        carried = power_split.LANES * record["stream_beats"]
        return flow_power(key) * record["duration_ns"] / carried * 1e3

    tt = ("workload-stream", "tt")
    signoff_cells = signoff_total[3]
    fanout = signoff_kinds.get("by fanout, one unit", [0.0] * 6)[5] + signoff_kinds.get("by fanout, shared",
                                                                                        [0.0] * 6)[5]
    spare = power_split.SPARE
    spare_area, spare_w = cells[spare]
    clock_cells = sum(1 for kind in kinds.values() if kind == "clock tree")
    fanout_cells = sum(1 for kind in kinds.values() if kind.startswith("by fanout"))
    chip = INSTANCES * signoff_w
    substitutions = [
        ("power-run", f"``{args.run}``"),
        ("power-window", window),
        ("power-total", f"{mw(signoff_w, 1)} mW"),
        ("power-macro", f"{figures['macro_power_mw']:.1f} mW"),
        ("power-allowance", f"{mw(total_allowance, 1)} mW"),
        ("power-energy", f"{energy_signoff_pj:.1f} pJ"),
        ("power-rate", f"{rate_gsps:.2f} Gsample/s"),
        ("power-flow-stream", f"{mw(flow_power(tt), 1)} mW"),
        ("power-flow-run", f"{mw(flow_power(('workload-run', 'tt')), 1)} mW"),
        ("power-flow-radio", f"{mw(flow_power(('rate-stream', 'tt')), 1)} mW"),
        ("power-signoff-cells", f"{mw(signoff_cells, 2)} mW"),
        ("power-flow-cells", f"{mw(flow[tt]['total'][3], 2)} mW"),
        ("power-difference", percent(flow[tt]["total"][3], signoff_cells)),
        ("power-switching-difference", percent(flow[tt]["total"][1], signoff_total[1])),
        ("power-clock-difference", percent(flow[tt]["groups"]["clock"][3], signoff_groups["clock"][3])),
        ("power-clock-cells", f"{clock_cells:,}"),
        ("power-fanout-cells", f"{fanout_cells:,}"),
        ("power-fanout", f"{mw(fanout, 1)} mW"),
        ("power-chip", f"{chip:.2f} W"),
        ("power-cell-area", f"{um2(cell_area)} um2"),
        ("power-cell-power", f"{cell_mw:.2f} mW"),
        ("power-cell-area-without-spares", f"{um2(cell_area - spare_area)} um2"),
        ("power-spare-cells", f"{spare_count:,}"),
        ("power-spare-area", f"{um2(spare_area)} um2"),
        ("power-spare-power", f"{mw(spare_w, 2)} mW"),
    ]

    out = [f".. generated by 'make {args.target}' (scripts/power_report.py) from run {args.run}\n", part("figures")]
    out.append("\n".join(f".. |{name}| replace:: {value}" for name, value in substitutions) + "\n")

    out.append(part("signoff"))
    rows = [
        ["total", f"{mw(signoff_w, 1)} mW"],
        ["internal (cells and Liberty macros)", f"{mw(signoff_total[0], 2)} mW"],
        ["switching", f"{mw(signoff_total[1], 2)} mW"],
        ["leakage", f"{mw(signoff_total[2], 2)} mW"],
        ["macro allowance of the limits", f"{mw(total_allowance, 2)} mW"],
        ["clock", f"{figures['clock_power_mw']:.2f} mW"],
        ["sequential", f"{figures['sequential_power_mw']:.2f} mW"],
        ["combinational", f"{figures['combinational_power_mw']:.2f} mW"],
        ["macro (Liberty and allowance)", f"{figures['macro_power_mw']:.2f} mW"],
        ["spare cells, in the groups above", f"{mw(signoff_units[spare][5], 2)} mW"],
        [f"energy per sample at {rate_gsps:.2f} Gsample/s", f"{energy_signoff_pj:.1f} pJ"],
    ]
    out.append(table(f"Sign-off power of ``{args.run}``, workload stream window ({window}) at TT{ESTIMATED}",
                     ["figure", "value"], rows))

    out.append(part("units"))
    lane_units = power_split.LANE_UNITS
    rows = []
    for unit in lane_units:
        values = [signoff_units[(lane, unit)][5] for lane in range(power_split.LANES)]
        rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
    lane_sums = [sum(signoff_units[(lane, unit)][5] for unit in lane_units) for lane in range(power_split.LANES)]
    rows.append(["lane total"] + [mw(value) for value in lane_sums] + [mw(sum(lane_sums))])
    for unit in power_split.BLOCK_UNITS:
        if (None, unit) != spare:
            rows.append([unit, "", "", "", "", mw(signoff_units[(None, unit)][5])])
    rows.append(["block without spare cells", "", "", "", "", mw(signoff_total[5] - signoff_units[spare][5])])
    rows.append([spare[1], "", "", "", "", mw(signoff_units[spare][5])])
    rows.append(["block", "", "", "", "", mw(signoff_total[5])])
    out.append(table(f"Sign-off power of ``{args.run}`` by lane and unit in mW, workload stream window at TT, "
                     f"each memory's allowance in its unit{ESTIMATED}",
                     ["unit"] + [f"lane {lane}" for lane in range(power_split.LANES)] + ["block"], rows))

    out.append(part("cells"))
    rows = []

    def cell_row(label, before, after):
        rows.append([label, um2(before[0]), um2(after[0]), mw(before[1]), mw(after[1])])

    for unit in lane_units + power_split.BLOCK_UNITS:
        if (None, unit) == spare:
            continue
        lanes = range(power_split.LANES) if unit in lane_units else [None]
        before = [sum(baseline[(lane, unit)][index] for lane in lanes) for index in range(2)]
        after = [sum(cells[(lane, unit)][index] for lane in lanes) for index in range(2)]
        cell_row(unit, before, after)
    baseline_total = [sum(value[index] for value in baseline.values()) for index in range(2)]
    cells_total = [sum(value[index] for value in cells.values()) for index in range(2)]
    baseline_bare = [total - spares for total, spares in zip(baseline_total, baseline[spare])]
    cells_bare = [total - spares for total, spares in zip(cells_total, cells[spare])]
    cell_row("block without spare cells", baseline_bare, cells_bare)
    cell_row(spare[1], baseline[spare], cells[spare])
    cell_row("block", baseline_total, cells_total)
    out.append(table(f"Standard cells by unit, ``{baseline_run}`` and ``{args.run}``, lanes summed, area in um2 and "
                     f"power in mW at TT over the workload stream window, without fill, decap, tap cells and memories",
                     ["unit", f"area {baseline_run}", f"area {args.run}", f"power {baseline_run}",
                      f"power {args.run}"], rows))

    out.append(part("flow"))
    rows = []
    for activity in FLOW_ROWS:
        for corner in corners:
            key = (activity, corner)
            grouped = flow[key]["groups"]
            total = flow[key]["total"]
            rows.append([LABELS[activity], corner.upper(), mw(flow_power(key), 1), mw(total[0], 2), mw(total[1], 2),
                         mw(total[2], 2)] + [mw(grouped[group][3], 2) for group in GROUPS[:3]]
                        + [mw(grouped["macro"][3] + total_allowance, 2), mw(flow[key]["units"][spare][3], 2),
                           f"{energy_pj(key):.1f}"])
    out.append(table(f"The flow's power on the layout of ``{args.run}`` in mW, with {mw(total_allowance, 1)} mW "
                     f"of allowance in the total and the macros, and the spare cells also in their groups{ESTIMATED}",
                     ["span", "corner", "total", "internal", "switching", "leakage", "clock", "sequential",
                      "combinational", "macro", "spare cells", "pJ per sample"], rows))

    out.append(part("chip"))
    rows = [[f"sign-off ``{args.run}``, workload stream window", "TT", mw(signoff_w, 1), f"{chip:,.2f}"]]
    for activity in CHIP_ROWS:
        for corner in corners:
            rows.append([f"flow, {LABELS[activity]}", corner.upper(), mw(flow_power((activity, corner)), 1),
                         f"{INSTANCES * flow_power((activity, corner)):,.2f}"])
    out.append(table(f"{INSTANCES} instances of the block{ESTIMATED}",
                     ["figure", "corner", "block, mW", f"{INSTANCES} instances, W"], rows))
    out.append(part("end"))

    summary = [f"power-report: {args.run}: {figures['power_mw']:.1f} mW at TT over the workload's stream window "
               f"{window} ({figures['macro_power_mw']:.1f} mW in the macros), {energy_signoff_pj:.1f} pJ per sample"]
    for activity in activities:
        for corner in corners:
            key = (activity, corner)
            summary.append(f"power-report: flow {activity} {corner}: {flow_power(key) * 1e3:.1f} mW "
                           f"({flow[key]['total'][3] * 1e3:.2f} mW without the allowance, "
                           f"{flow[key]['units'][spare][3] * 1e3:.2f} mW in spare cells), "
                           f"{energy_pj(key):.1f} pJ per sample")
    summary.append(f"power-report: flow against sign-off at TT over the stream window: "
                   f"{percent(flow[tt]['total'][3], signoff_cells)} without the allowance")
    summary.append(f"power-report: standard cells of {args.run}: {cell_count:,} cells, {cell_area:,.2f} um2 and "
                   f"{cell_mw:.3f} mW, of them {spare_count:,} spare cells, {spare_area:,.2f} um2 and "
                   f"{spare_w * 1e3:.3f} mW")
    summary.append(f"power-report: standard cells of {baseline_run}: {baseline_total[0]:,.2f} um2 and "
                   f"{baseline_total[1] * 1e3:.3f} mW, of them spare cells {baseline[spare][0]:,.2f} um2 and "
                   f"{baseline[spare][1] * 1e3:.3f} mW")

    # limits on sign-off's own totals, the area without the spare cells and
    # the power with them
    area_without_spares = cell_area - spare_area
    summary.append(f"power-report: standard cells without spares {area_without_spares:,.2f} um2 "
                   f"(limit {args.area_limit_um2:,g})")
    summary.append(f"power-report: standard cells with spares {cell_mw:.3f} mW (limit {args.power_limit_mw:,g})")
    over = []
    if area_without_spares > args.area_limit_um2:
        over.append(f"standard cells without spares take {area_without_spares:,.2f} um2, over the limit of "
                    f"{args.area_limit_um2:,g} um2")
    if cell_mw > args.power_limit_mw:
        over.append(f"standard cells with spares draw {cell_mw:.3f} mW, over the limit of "
                    f"{args.power_limit_mw:,g} mW")

    # tables only when both limits are met, and an older copy is removed,
    # so that make docs never copies tables of a failing run
    if over:
        summary.append(f"power-report: FAIL {'; '.join(over)}")
        if os.path.exists(args.output):
            os.remove(args.output)
    else:
        with open(args.output, "w") as handle:
            handle.write("\n".join(out))
        summary.append(f"power-report: PASS tables in {args.output}")
    with open(os.path.join(os.path.dirname(args.output), "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    if over:
        print("\n".join(summary))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
