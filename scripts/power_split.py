#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

LANES = 4
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
LANE_UNITS = ["peak", "log2", "target", "look-ahead minimum", "smoother", "antilog", "delay line", "gain",
              "histogram", "alarms", "block sum", "lane control"]
BLOCK_UNITS = ["mean unit", "report unit", "clock tree", "top-level rest", "spare cells"]

# lane parts by the first name below g_lane[k].u_lane; the rest of a lane's
# registers (input register, applied configuration, restart marks, clock
# gate) is its control
LANE_PARTS = {
    "u_peak": "peak",
    "u_log_peak": "log2",
    "u_log_power": "log2",
    "u_target": "target",
    "u_lookahead_min": "look-ahead minimum",
    "u_smoother": "smoother",
    "u_antilog": "antilog",
    "u_delay": "delay line",
    "u_gain": "gain",
    "multiplier_i": "gain",
    "multiplier_q": "gain",
    "multiplier_amplitude": "gain",
    "multiplier_valid": "gain",
    "product_valid": "gain",
    "result_valid": "gain",
    "out_data": "gain",
    "u_hist": "histogram",
    "u_alarm": "alarms",
    "u_blocksum": "block sum",
}
LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.([A-Za-z0-9_]+)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")

UNITS = [(lane, unit) for lane in range(LANES) for unit in LANE_UNITS] + [(None, unit) for unit in BLOCK_UNITS]
BIT = {key: 1 << index for index, key in enumerate(UNITS)}
TOP_REST = BIT[(None, "top-level rest")]
CLOCK_TREE = (None, "clock tree")
SPARE = (None, "spare cells")


def owner(name):
    if name.startswith("spare_"):
        return SPARE
    match = LANE_NAME.match(name)
    if match:
        lane, part = int(match.group(1)), match.group(2)
        if lane >= LANES:
            raise ValueError(f"instance {name} names lane {lane}")
        return lane, LANE_PARTS.get(part, "lane control")
    if name.startswith("u_mean."):
        return None, "mean unit"
    if name.startswith("u_report."):
        return None, "report unit"
    if "." in name:
        return None, "top-level rest"
    return None


def pin_directions(lefs):
    directions = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for macro, body in re.findall(r"(?ms)^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text):
            for pin, pin_body in re.findall(r"(?ms)^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body):
                found = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                directions[(macro, base(pin))] = found.group(1).upper() if found else "INPUT"
    if not directions:
        raise RuntimeError("no pins in the LEF files")
    return directions


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"(?s)\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text)
    if not body:
        raise RuntimeError(f"no module in {path}")
    ports = {}
    for direction, rest in re.findall(r"(?m)^\s*(input|output|inout)\s+(.*?);", body.group(1)):
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{plain(name.strip())}[{bit}]"] = direction
        else:
            for name in rest.split(","):
                ports[plain(name.strip())] = direction

    instances = {}
    statements = re.split(r";\s*\n", body.group(1))
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r"^(wire|input|output|inout|assign)\b", statement):
            if statement.startswith("assign"):
                raise RuntimeError(f"the netlist has an assign, which this split does not follow: {statement[:80]}")
            continue
        head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise RuntimeError(f"unparsed netlist statement: {statement[:120]}")
        cell, name, connections = head.group(1), plain(head.group(2)), head.group(3)
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}]*?)\s*\)", connections):
            bits = nets.strip("{} \n").split(",")
            for index, net in enumerate(bits):
                net = plain(net.strip())
                name_of_pin = f"{pin}[{len(bits) - 1 - index}]" if nets.startswith("{") else pin
                if net and not re.match(r"^\d+'[bh]", net):
                    pins.append((name_of_pin, net))
        instances[name] = (cell, pins)
    if not instances:
        raise RuntimeError(f"no instances in {path}")
    return ports, instances


def assign(ports, instances, directions):
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            direction = directions.get((cell, base(pin)))
            if direction is None:
                raise RuntimeError(f"no LEF direction for pin {pin} of {cell} ({name})")
            if direction != "OUTPUT":
                sinks[net].append((name, pin))

    named = {}
    for name, (cell, _) in instances.items():
        unit = owner(name)
        if unit is None and (SEQUENTIAL.match(cell) or cell.startswith("fake")):
            unit = (None, "top-level rest")
        if unit is not None:
            named[name] = unit

    # clock tree: buffers and inverters from each clock port, through the
    # clock gates, down to the clock pins
    clock = set()
    todo = [net for net in ("clk", "pclk") if net in ports]
    if len(todo) != 2:
        raise RuntimeError("the netlist has no clk or pclk port")
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks[net]:
            cell, pins = instances[name]
            if name not in named and PASS_THROUGH.match(cell):
                clock.add(name)
                todo.extend(out for pin_name, out in pins if directions[(cell, base(pin_name))] == "OUTPUT")
            elif cell.startswith("ICG") and pin == "CLK":
                todo.extend(out for pin_name, out in pins if directions[(cell, base(pin_name))] == "OUTPUT")

    # every other cell with a generated name goes to the units whose
    # registers, macros and output ports it feeds, in equal shares
    masks = {}

    def mask_of(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in masks:
                continue
            cell, pins = instances[name]
            outputs = [net for pin, net in pins if directions[(cell, base(pin))] == "OUTPUT"]
            if not expanded:
                stack.append((name, True))
                for net in outputs:
                    for sink, _ in sinks[net]:
                        if sink not in named and sink not in clock and sink not in masks:
                            stack.append((sink, False))
                continue
            mask = 0
            for net in outputs:
                if ports.get(net) == "output":
                    mask |= TOP_REST
                for sink, _ in sinks[net]:
                    if sink in named:
                        mask |= BIT[named[sink]]
                    elif sink in clock:
                        mask |= BIT[CLOCK_TREE]
                    else:
                        mask |= masks.get(sink, 0)
            masks[name] = mask
        return masks[start]

    shares = {}
    groups = {}
    kinds = {}
    for name, (cell, _) in instances.items():
        if cell.startswith("fake"):
            groups[name] = "macro"
        elif name in clock or cell.startswith("ICG"):
            groups[name] = "clock"
        elif SEQUENTIAL.match(cell):
            groups[name] = "sequential"
        else:
            groups[name] = "combinational"
        if name in named:
            shares[name] = {named[name]: 1.0}
            kinds[name] = "spare cells" if named[name] == SPARE else "by name"
        elif name in clock:
            shares[name] = {CLOCK_TREE: 1.0}
            kinds[name] = "clock tree"
        elif PHYSICAL.match(cell):
            shares[name] = {(None, "top-level rest"): 1.0}
            kinds[name] = "physical"
        else:
            mask = mask_of(name) or TOP_REST
            keys = [key for key in UNITS if mask & BIT[key]]
            shares[name] = {key: 1.0 / len(keys) for key in keys}
            kinds[name] = "by fanout, one unit" if len(keys) == 1 else "by fanout, shared"
    return shares, groups, kinds


def load(netlist, platform):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        raise RuntimeError(f"no LEF files under {platform}/lef")
    ports, instances = read_netlist(netlist)
    return assign(ports, instances, pin_directions(lefs))


# fixed power that sign-off adds to each macro, in W by cell
def allowances(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return {cell: value / 1000.0 for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise RuntimeError(f"{path} has no rows")
    absent = [column for column in ["instance", "cell"] + COLUMNS if column not in rows[0]]
    if absent:
        raise RuntimeError(f"{path} has no column {' '.join(absent)}")
    table = {}
    for row in rows:
        try:
            values = [float(row[column]) for column in COLUMNS]
        except (TypeError, ValueError):
            values = []
        if len(values) != len(COLUMNS) or not all(math.isfinite(value) for value in values):
            raise RuntimeError(f"{path}: unparsed row for {row['instance']}")
        table[row["instance"].replace("\\", "")] = (row["cell"], values)
    return table


# sums of a per-instance table by a key of each instance: internal,
# switching, leakage and total in W, then the allowance and the total with it
def sums(table, shares, allowance):
    unknown = [name for name in table if name not in shares]
    if unknown:
        raise RuntimeError(f"{len(unknown)} instances of the table are not in the netlist, such as {unknown[0]}")
    absent = [name for name in shares if name not in table]
    if absent:
        raise RuntimeError(f"{len(absent)} netlist instances have no row, such as {absent[0]}")
    totals = defaultdict(lambda: [0.0] * 6)
    grand = [0.0] * 6
    for name, (cell, values) in table.items():
        extra = allowance.get(cell, 0.0)
        values = values + [extra, values[-1] + extra]
        for key, share in shares[name].items():
            for index, value in enumerate(values):
                totals[key][index] += share * value
        for index, value in enumerate(values):
            grand[index] += value
    added = [sum(column) for column in zip(*totals.values())]
    if any(abs(a - b) > 1e-12 + 1e-9 * abs(b) for a, b in zip(added, grand)):
        raise RuntimeError(f"the parts add up to {added[-1] * 1e3:.6f} mW, not {grand[-1] * 1e3:.6f} mW")
    return totals, grand


def main():
    parser = argparse.ArgumentParser(description="splits per-instance power by lane and unit")
    parser.add_argument("--instances", required=True, help="table of instance, cell and power columns")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--allowances", help="limits file whose [power] macro_mw is added to each macro")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    name = os.path.basename(args.output)

    try:
        shares, _, kinds = load(args.netlist, args.platform)
        table = read_table(args.instances)
        allowance = allowances(args.allowances) if args.allowances else {}
        totals, grand = sums(table, shares, allowance)
        by_kind, _ = sums(table, {instance: {kind: 1.0} for instance, kind in kinds.items()}, allowance)
    except (OSError, RuntimeError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"{name}: FAIL cannot split: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("lane\tunit\tinternal_mw\tswitching_mw\tleakage_mw\tcells_mw\tallowance_mw\tpower_mw\n")
        for lane, unit in UNITS:
            handle.write("\t".join([str(lane) if lane is not None else "", unit]
                                   + [f"{value * 1e3:.6f}" for value in totals[(lane, unit)]]) + "\n")
    assigned = ", ".join(f"{kind} {by_kind[kind][5] * 1e3:.3f} mW" for kind in sorted(by_kind))
    print(f"{name}: PASS {len(table)} instances, {grand[5] * 1e3:.3f} mW; {assigned}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
