#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import SPARE, Unreadable as ChangeUnreadable, read_changes

CLASSES = ("scan links", "memory inputs", "ports", "report unit", "elsewhere", "on no timed hold path")
KINDS = ("delay cell", "added buffer", "lockup latch")
LATCHES = ("DLL", "DHL")
DROPS = {
    "port": "port buffers, kept for the ports' isolation",
    "synthesized": "buffers of the synthesized netlist",
    "clock": "buffers on the clock network",
    "untimed": "buffers on no timed hold path",
    "margin": "buffers whose paths keep the margin without them",
    "spare": "spare cells that no change uses",
}
# fields after the kind on each line of a session's rows
FIELDS = {
    "session": (4,),
    "margin": (1,),
    "clock_pins": (2,),
    "synthesized": (1,),
    "spares": (2,),
    "spare": (3,),
    "drop": (3, 5),
    "cell": (7, 12),
    "queries": (2,),
    "seconds": (1,),
    "done": (0,),
}


class Unreadable(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.rows = collections.defaultdict(list)
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] not in FIELDS or len(words) - 1 not in FIELDS[words[0]]:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.rstrip()}'")
                self.rows[words[0]].append(words[1:])
        if not self.rows["done"]:
            raise Unreadable(f"{path} ends before the session's last row")
        if not self.rows["spares"]:
            raise Unreadable(f"{path} has no count of the spare cells")
        try:
            self.mode, self.corner, self.layout, self.spef = self.rows["session"][0]
            self.margin = float(self.rows["margin"][0][0])
            self.clock_pins, self.unclocked = (int(word) for word in self.rows["clock_pins"][0])
            self.synthesized = int(self.rows["synthesized"][0][0])
            self.candidates, self.queries = (int(word) for word in self.rows["queries"][0])
            self.seconds = float(self.rows["seconds"][0][0])
            self.spares = int(self.rows["spares"][0][0])
            self.used = {name: (master, int(loads)) for name, master, loads in self.rows["spare"]}
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{path}: {error}")
        strays = [name for name in self.used if not SPARE.match(name)]
        if strays or len(self.used) != int(self.rows["spares"][0][1]):
            raise Unreadable(f"{path}: the spare rows do not match their count")


def short(master):
    return master.replace("_ASAP7_75t", "")


def place(kind, start, end, end_master, macros):
    if kind == "lockup latch" or end.endswith("/SI") or end_master.startswith(LATCHES):
        return "scan links"
    if end_master in macros:
        return "memory inputs"
    if "/" not in start or "/" not in end:
        return "ports"
    if end.startswith("u_report."):
        return "report unit"
    return "elsewhere"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers, *rows]) for column in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


# the func session decides every cell it times, and the shift session the rest
def collect(sessions, margin):
    cells = {}
    drops = {}
    for session in sessions:
        for reason, name, master, *rest in session.rows["drop"]:
            if reason not in DROPS:
                raise Unreadable(f"{session.path}: unknown reason '{reason}' for {name}")
            drops[name] = reason
        for kind, name, master, area, *rest in session.rows["cell"]:
            if kind not in KINDS:
                raise Unreadable(f"{session.path}: unknown kind '{kind}' for {name}")
            try:
                area = float(area)
                removal = None if rest[-1] == "-" else float(rest[-1])
                slack = None if rest[0] == "untimed" else float(rest[0])
            except ValueError as error:
                raise Unreadable(f"{session.path}: {name}: {error}")
            if kind == "added buffer" and removal is None:
                raise Unreadable(f"{session.path}: added buffer {name} without its removal slack")
            if slack is None:
                if kind == "added buffer":
                    drops[name] = "untimed"
                else:
                    cells.setdefault(name, {"kind": kind, "master": master, "area": area, "path": None})
                continue
            if kind == "added buffer" and removal >= margin:
                drops[name] = "margin"
                continue
            drops.pop(name, None)
            start, end, end_master, launch, capture = rest[1:6]
            cell = cells.setdefault(name, {"kind": kind, "master": master, "area": area, "path": None})
            if cell["path"] is None:
                cell["path"] = (slack, start, end, end_master, launch, capture, session.mode)
    return cells, drops


# spares that a change connects, by kind, and those among them that the
# census counts
def spare_lines(session, cells, changes, problems):
    kinds = collections.defaultdict(lambda: [0, 0])
    for name in session.used:
        kind = SPARE.match(name).group(2)
        kinds[kind][0] += 1
        kinds[kind][1] += name in cells
    lines = [""]
    if kinds:
        lines.append(table(("spare kind", "used", "counted"),
                           [(kind, used, counted) for kind, (used, counted) in sorted(kinds.items())]))
    counted = sum(counted for _, counted in kinds.values())
    lines.append(f"spares: {len(session.used)} of {session.spares} drive a load, {counted} of them counted")
    if changes is not None:
        for name in sorted(set(session.used) - set(changes)):
            problems.append(f"{name} drives a load but stands in no change table row")
        for name in sorted(set(changes) - set(session.used)):
            problems.append(f"{name} stands in the change table but drives no load")
    summary = f"{len(session.used)} spares used, {counted} counted" if session.used else "no spare used"
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="cells that serve hold alone, by class and clock")
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--limit", default="")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--used", help="the log of a change in metal, whose change table names the spares it connects")
    arguments = parser.parse_args()
    macros = set(arguments.macros)
    problems = []
    lines = []
    total = 0
    spares = ""
    try:
        try:
            changes = read_changes(arguments.used) if arguments.used else None
        except ChangeUnreadable as error:
            raise Unreadable(str(error))
        sessions = [Session(path) for path in arguments.sessions]
        if [session.mode for session in sessions] != ["func", "shift"]:
            raise Unreadable("the census needs a func session and then a shift session")
        if sessions[0].used != sessions[1].used:
            raise Unreadable("the func and shift sessions find different spares in use")
        margin = sessions[0].margin
        for layout in sorted({session.layout for session in sessions}):
            lines.append(f"layout: {layout}")
        for spef in sorted({session.spef for session in sessions}):
            lines.append(f"parasitics: {spef}")
        lines += ["", table(("session", "seconds", "register clock pins", "no rising clock", "cells asked", "path queries"),
                            [(f"{session.mode}_ff", f"{session.seconds:.0f}", session.clock_pins, session.unclocked,
                              session.candidates, session.queries) for session in sessions])]
        for session in sessions:
            if session.clock_pins == 0:
                problems.append(f"{session.mode}: no register clock pin was found")
            if session.unclocked:
                problems.append(f"{session.mode}: {session.unclocked} register clock pins see no rising clock")
            if session.synthesized == 0:
                problems.append(f"{session.mode}: no instance was read from the synthesized netlist")
        cells, drops = collect(sessions, margin)
        if not cells:
            problems.append("no hold cell was found")

        groups = collections.defaultdict(lambda: [0, 0.0])
        records = []
        for name, cell in sorted(cells.items()):
            if cell["path"]:
                slack, start, end, end_master, launch, capture, mode = cell["path"]
                where = place(cell["kind"], start, end, end_master, macros)
                clocks = f"{launch} to {capture}"
                figures = (where, launch, capture, f"{slack:.3f}", mode)
            else:
                where, clocks = "on no timed hold path", "-"
                figures = (where, "-", "-", "-", "-")
            if clocks in ("clk to pclk", "pclk to clk"):
                clocks = "crossings"
            groups[(where, clocks)][0] += 1
            groups[(where, clocks)][1] += cell["area"]
            records.append((name, cell["master"], f"{cell['area']:.4f}", cell["kind"], *figures))
        order = sorted(groups, key=lambda key: (CLASSES.index(key[0]), -groups[key][0]))
        total = len(cells)
        area = sum(cell["area"] for cell in cells.values())
        rows = [(where, clocks, groups[(where, clocks)][0], f"{groups[(where, clocks)][1]:.2f}") for where, clocks in order]
        rows.append(("all", "", total, f"{area:.2f}"))
        lines += ["", table(("class", "clock", "cells", "area um2"), rows)]

        kinds = collections.defaultdict(lambda: [0, 0.0])
        masters = collections.defaultdict(lambda: [0, 0.0])
        for cell in cells.values():
            for group, key in ((kinds, cell["kind"]), (masters, short(cell["master"]))):
                group[key][0] += 1
                group[key][1] += cell["area"]
        lines += ["", table(("kind", "cells", "area um2"),
                            [(kind, kinds[kind][0], f"{kinds[kind][1]:.2f}") for kind in KINDS if kind in kinds])]
        lines += ["", table(("master", "cells", "area um2"),
                            [(master, count, f"{size:.2f}") for master, (count, size)
                             in sorted(masters.items(), key=lambda item: (-item[1][0], item[0]))])]
        reasons = collections.Counter(drops.values())
        lines += ["", table(("buffers not counted", "cells"), [(DROPS[reason], reasons[reason]) for reason in DROPS])]
        lines.append(f"margin {margin:g} ps: an added buffer counts when the worst hold slack through it, "
                     "less its own delay, is below it")
        found, spares = spare_lines(sessions[0], cells, changes, problems)
        lines += found

        os.makedirs(os.path.dirname(os.path.abspath(arguments.cells)), exist_ok=True)
        with open(arguments.cells + ".part", "w") as handle:
            handle.write("\t".join(("name", "master", "area", "kind", "class", "launch clock", "capture clock",
                                    "worst hold slack", "mode")) + "\n")
            for record in records:
                handle.write("\t".join(record) + "\n")
        os.replace(arguments.cells + ".part", arguments.cells)
        lines.append(f"cells: {arguments.cells}")
    except Unreadable as error:
        problems.append(str(error))

    limit = arguments.limit.strip()
    lines.append(f"limit: {limit or 'none'}")
    if not problems:
        if not limit:
            problems.append("no limit set")
        elif not limit.isdigit():
            problems.append(f"cannot read the limit '{limit}'")
        elif total > int(limit):
            problems.append(f"{total} cells, over the limit of {limit} by {total - int(limit)}")
    print("\n".join(lines))
    if problems:
        for problem in problems:
            print(f"hold-census: FAIL {problem}")
        return 1
    print(f"hold-census: PASS {total} cells, limit {limit}, {spares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
