#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

PS = 1e12
CHECKS = {"max": "setup at SS", "min": "hold at FF"}
PLACES = ("report unit", "scan links", "memory inputs", "ports", "elsewhere")
# fields after the kind on each line of a session's rows
FIELDS = {
    "session": (4,),
    "clock_pins": (2,),
    "class": (3, 6),
    "hold_cell": (5, 10),
    "seconds": (1,),
    "done": (0,),
}


class Unreadable(Exception):
    pass


class Session:
    def __init__(self, folder):
        self.folder = folder
        self.name = os.path.basename(os.path.normpath(folder))
        self.rows = collections.defaultdict(list)
        path = os.path.join(folder, "rows.tsv")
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
        self.mode, self.corner, self.layout, self.spef = self.rows["session"][0]
        self.seconds = float(self.rows["seconds"][0][0])
        self.clock_pins, self.unclocked = (int(word) for word in self.rows["clock_pins"][0])

    def report(self, name):
        path = os.path.join(self.folder, name)
        try:
            with open(path) as handle:
                return json.load(handle)["checks"]
        except (OSError, ValueError, KeyError) as error:
            raise Unreadable(f"{path}: {error}")


def short(cell):
    return cell.replace("_ASAP7_75t", "")


# the largest parts of a path's delay (cells by type, wire, the launch, the
# port delays and the check) and the clock skew where it counts
def what_sets(path, macros):
    parts = collections.defaultdict(lambda: [0.0, 0])
    points = path["source_path"]
    launch = path.get("source_clock_path") or []
    first = points[0]
    if not first["instance"]:
        parts["input delay"][0] += first["arrival"]
    elif launch:
        label = "memory read" if first["cell"] in macros else "clock to output"
        parts[f"{label} {short(first['cell'])}"][0] += first["arrival"] - launch[-1]["arrival"]
    for before, point in zip(points, points[1:]):
        delay = point["arrival"] - before["arrival"]
        if point["instance"] and point["instance"] == before["instance"]:
            part = parts[short(point["cell"])]
            part[0] += delay
            part[1] += 1
        else:
            parts["wire"][0] += delay
    if path["type"] == "output_delay":
        parts["output delay"][0] += path["margin"]
    else:
        parts[f"{'setup' if path['path_type'] == 'max' else 'hold'} time"][0] += path["margin"]
    ranked = sorted(parts.items(), key=lambda item: -abs(item[1][0]))[:3]
    words = []
    for label, (delay, count) in ranked:
        times = f" x{count}" if count > 1 else ""
        words.append(f"{label}{times} {delay * PS:.0f}")
    capture = path.get("target_clock_path") or []
    if launch and capture and path["type"] != "path_delay":
        skew = (capture[-1]["arrival"] - capture[0]["arrival"]) - (launch[-1]["arrival"] - launch[0]["arrival"]) \
            + path.get("crpr", 0.0)
        if abs(skew * PS) >= 5:
            words.append(f"skew {skew * PS:+.0f}")
    return ", ".join(words) + " ps"


def class_rows(session, macros, problems):
    rows = []
    for name, check, *rest in session.rows["class"]:
        if rest[0] in ("empty", "none"):
            reason = "matches no object" if rest[0] == "empty" else "matches no path"
            problems.append(f"{session.name}: class '{name}' {reason}")
            continue
        slack, start, end, report = rest
        paths = session.report(report)
        if not paths:
            problems.append(f"{session.name}: {report} holds no path")
            continue
        worst = min(paths, key=lambda path: path["slack"])
        if abs(worst["slack"] * PS - float(slack)) > max(0.05, 1e-3 * abs(float(slack))) or worst["endpoint"] != end:
            problems.append(f"{session.name}: {report} does not hold the worst path of '{name}'")
            continue
        rows.append((name, float(slack), start, end, f"{worst.get('source_clock', '')} to {worst.get('target_clock', '')}",
                     what_sets(worst, macros)))
    return rows


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers, *rows]) for column in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


# the place of a hold cell, from the ends of the worst hold path through it
def place(start, end, end_master, macros):
    if end.endswith("/SI") or end.startswith("scan_lockup_"):
        return "scan links"
    if end_master in macros:
        return "memory inputs"
    if "/" not in start or "/" not in end:
        return "ports"
    if end.startswith("u_report."):
        return "report unit"
    return "elsewhere"


def hold_cells(sessions, macros):
    cells = {}
    for session in sessions:
        if session.corner != "ff":
            continue
        for row in session.rows["hold_cell"]:
            kind, name, master, area = row[:4]
            entry = cells.setdefault(name, {"kind": kind, "master": master, "area": float(area), "path": None})
            if row[4] != "untimed" and entry["path"] is None:
                slack, start, end, end_master, launch, capture = row[4:]
                entry["path"] = (float(slack), start, end, end_master, launch, capture, session.mode)
    return cells


def census(cells, macros):
    lines = []
    for kind in ("inserted", "resized"):
        chosen = {name: cell for name, cell in cells.items() if cell["kind"] == kind}
        if not chosen:
            continue
        total = sum(cell["area"] for cell in chosen.values())
        title = "inserted for hold (hold<N>)" if kind == "inserted" else "buffers turned into delay cells"
        lines.append(f"hold cells, {title}: {len(chosen)}, {total:.2f} um2")
        titles = ("launching and capturing clock", "place", "place and clocks", "master", "mode of the worst hold path")
        groups = {title: collections.defaultdict(lambda: [0, 0.0]) for title in titles}
        for cell in chosen.values():
            if cell["path"]:
                slack, start, end, end_master, launch, capture, mode = cell["path"]
                clocks = f"{launch} to {capture}"
                where = place(start, end, end_master, macros)
            else:
                clocks, where, mode = "on no timed hold path", "on no timed hold path", "none"
            for title, key in zip(titles, (clocks, where, f"{where}, {clocks}", cell["master"], mode)):
                groups[title][key][0] += 1
                groups[title][key][1] += cell["area"]
        for title, group in groups.items():
            order = sorted(group, key=lambda key: -group[key][0])
            if title.startswith("place"):
                order = sorted(group, key=lambda key: (PLACES.index(key.split(",")[0]) if key.split(",")[0] in PLACES
                                                      else len(PLACES), -group[key][0]))
            rows = [(key, group[key][0], f"{group[key][1]:.2f}") for key in order]
            lines += ["", table((title, "cells", "area um2"), rows)]
        lines.append("")
    return lines


def signoff_lines(path, sessions):
    try:
        with open(path) as handle:
            items = json.load(handle)["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")
    figures = {}
    for session in sessions:
        for name, check, *rest in session.rows["class"]:
            if name == "whole mode" and rest[0] not in ("empty", "none"):
                figures[(session.mode, check)] = (float(rest[0]), rest[1], rest[2])
    rows = []
    for mode, corner, check, item in (("func", "SS", "max", "setup"), ("func", "FF", "min", "hold"),
                                      ("shift", "SS", "max", "setup"), ("shift", "FF", "min", "hold")):
        found = [entry for entry in items if entry.get("name") == f"{item}/{mode}/{corner}"]
        output = [entry for entry in items if entry.get("name") == f"output_{item}/{mode}/{corner}"]
        if not found or not output or (mode, check) not in figures:
            raise Unreadable(f"{path} has no {item}/{mode}/{corner} item")
        theirs = min(float(entry["text"].split()[0]) * 1000 for entry in found + output)
        ours = figures[(mode, check)][0]
        rows.append((f"{mode} {item} at {corner}", f"{theirs:+.2f}", f"{ours:+.2f}", f"{ours - theirs:+.2f}"))
    return ["", table(("worst slack (ps)", "sign-off", "closure", "difference"), rows)]


def main():
    parser = argparse.ArgumentParser(description="path classes and hold cells from the closure sessions")
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--label", default="")
    parser.add_argument("--signoff")
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()
    macros = set(arguments.macros)
    problems = []
    lines = [f"closure: {arguments.label}"]
    try:
        sessions = [Session(folder) for folder in arguments.sessions]
        for layout in sorted({session.layout for session in sessions}):
            lines.append(f"layout: {layout}")
        for spef in sorted({session.spef for session in sessions}):
            lines.append(f"parasitics: {spef}")
        lines += ["", table(("session", "seconds", "register clock pins", "no rising clock"),
                            [(session.name, f"{session.seconds:.0f}", session.clock_pins, session.unclocked)
                             for session in sessions])]
        for session in sessions:
            if session.unclocked:
                problems.append(f"{session.name}: {session.unclocked} register clock pins see no rising clock")
            rows = class_rows(session, macros, problems)
            lines += ["", f"{session.mode}, {CHECKS['max' if session.corner == 'ss' else 'min']}", ""]
            lines.append(table(("class", "slack ps", "start", "end", "clocks", "what sets it"),
                               [(name, f"{slack:+.1f}", start, end, clocks, what)
                                for name, slack, start, end, clocks, what in rows]))
        if arguments.signoff:
            lines += signoff_lines(arguments.signoff, sessions)
        cells = hold_cells(sessions, macros)
        if not cells:
            problems.append("no hold cell was found")
        lines += [""] + census(cells, macros)
    except Unreadable as error:
        problems.append(str(error))
    print("\n".join(lines))
    negative = sum(1 for session in sessions for row in session.rows["class"]
                   if row[2] not in ("empty", "none") and float(row[2]) < 0) if not problems else 0
    if problems:
        for problem in problems:
            print(f"closure: FAIL {problem}")
        return 1
    print(f"closure: PASS every class timed, {negative} with negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
