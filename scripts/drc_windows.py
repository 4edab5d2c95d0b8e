"""List the die windows that one sign-off run's DRC deck judged.

The sign-off command cuts the die into an even grid of windows (216 on this
die: 18 columns by 12 rows) and runs its deck on a sample of them, each from
a GDS of its own in the run's drc/ folder.  This script reads every such
window GDS and names its window by the middle of the cell-level shapes it
holds: the cut keeps every shape that comes within 0.6 um of its window
whole, and the nearest tap cell, so the window is the one whose grown
outline touches (nearly) every shape.  It fails when a window GDS can't be read or holds no such
shape, or when the count differs from the run's note.

Run with the klayout module's Python:
    $PYTHON_EXE scripts/drc_windows.py [--def FINAL_DEF [--base BASE_DEF]] RUN_OUT_FOLDER [RUN_OUT_FOLDER ...]
It prints one line a run: its folder, the count, and the windows as
column.row (0.0 at the die's lower left corner), then the union.  With the
final DEF, each window never judged is given with the share of its area that
lies over a memory.  With a base DEF as well (a change made in metal), the
windows that hold a wire or via of a net whose wiring differs from the base's
are listed, with those of them never judged.
"""
import glob
import json
import os
import re
import sys

import klayout.db as db
import numpy as np

COLUMNS, ROWS = 18, 12
BOUNDARY_LAYER = (235, 0)
MARGIN_UM = 0.6   # the cut keeps every shape within this distance of the window


def windows(folder):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        raise SystemExit(f"drc_windows: no window GDS in {folder}/drc")
    report = json.load(open(os.path.join(folder, "report.json")))
    notes = " ".join(report["checks"]["drc"].get("notes", []))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not match:
        raise SystemExit(f"drc_windows: no window count in the drc notes of {folder}")
    if int(match.group(2)) != COLUMNS * ROWS:
        raise SystemExit(f"drc_windows: {folder} has {match.group(2)} windows, not {COLUMNS * ROWS}")
    found = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = top.dbbox()
        width, height = die.width() / COLUMNS, die.height() / ROWS
        boxes = []
        for index in layout.layer_indexes():
            if (layout.get_info(index).layer, layout.get_info(index).datatype) == BOUNDARY_LAYER:
                continue
            for shape in top.begin_shapes_rec(index).each():
                box = shape.shape().dbbox().transformed(shape.dtrans())
                boxes.append((box.left, box.bottom, box.right, box.top))
        if not boxes:
            raise SystemExit(f"drc_windows: {name} holds no shape")
        boxes = np.array(boxes)
        # the window whose zone (the window grown by the cut's margin) touches
        # the most shapes; only the nearest tap cell may lie outside it
        best, best_count = None, -1
        for column in range(COLUMNS):
            for row in range(ROWS):
                left, bottom = die.left + column * width - MARGIN_UM, die.bottom + row * height - MARGIN_UM
                right, top_edge = left + width + 2 * MARGIN_UM, bottom + height + 2 * MARGIN_UM
                count = int(np.sum((boxes[:, 2] >= left) & (boxes[:, 0] <= right)
                                   & (boxes[:, 3] >= bottom) & (boxes[:, 1] <= top_edge)))
                if count > best_count:
                    best, best_count = (column, row), count
        if best_count < 0.95 * len(boxes):
            raise SystemExit(f"drc_windows: {name}: the best window {best} touches only {best_count} of {len(boxes)} shapes")
        found.add(best)
    if len(found) != int(match.group(1)) or len(files) != int(match.group(1)):
        raise SystemExit(f"drc_windows: {folder}: {len(files)} files name {len(found)} windows, the note says {match.group(1)}")
    return found


# memory outlines in um from the DEF's components and the kit's macro LEFs
def memories(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"drc_windows: {def_path} has no units or die area")
    scale = float(units.group(1))
    lefs = glob.glob(os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", "fake*.lef"))
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fake\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            raise SystemExit(f"drc_windows: no LEF size for {master} (set PLATFORM_DIR)")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if len(boxes) != 9:
        raise SystemExit(f"drc_windows: {def_path} places {len(boxes)} memories, not 9")
    die_box = tuple(int(value) / scale for value in die.groups())
    return die_box, boxes


def memory_share(column, row, die_box, boxes):
    width = (die_box[2] - die_box[0]) / COLUMNS
    height = (die_box[3] - die_box[1]) / ROWS
    left, bottom = die_box[0] + column * width, die_box[1] + row * height
    covered = 0.0
    for x0, y0, x1, y1 in boxes:
        covered += max(0.0, min(x1, left + width) - max(x0, left)) * max(0.0, min(y1, bottom + height) - max(y0, bottom))
    return covered / (width * height)


# wiring of each net as its DEF text, and the points that it passes
def net_wiring(def_path):
    text = open(def_path).read()
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"drc_windows: {def_path} has no NETS section")
    wiring = {}
    for name, body in re.findall(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        routed = body.find("+ ROUTED")
        wiring[name] = " ".join(body[routed:].split()) if routed >= 0 else ""
    return wiring


# each piece of a route (between NEW) as its list of points
def wire_pieces(route):
    pieces = []
    for piece in re.split(r"\bNEW\b", route):
        points = []
        x = y = None
        for first, second in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", piece):
            x = x if first == "*" else int(first)
            y = y if second == "*" else int(second)
            points.append((x, y))
        if points:
            pieces.append(points)
    return pieces


def changed_windows(def_path, base_path):
    die_box, _ = memories(def_path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read()).group(1))
    width = (die_box[2] - die_box[0]) / COLUMNS
    height = (die_box[3] - die_box[1]) / ROWS
    final, base = net_wiring(def_path), net_wiring(base_path)
    changed = sorted(name for name, route in final.items() if route and base.get(name) != route)
    found = set()
    segments = []
    for name in changed:
        for points in wire_pieces(final[name]):
            segments += list(zip(points, points[1:] or points))
    # the windows along each segment, a tenth of it at a time
    for (x0, y0), (x1, y1) in segments:
        for step in range(11):
            x = (x0 + (x1 - x0) * step / 10) / scale
            y = (y0 + (y1 - y0) * step / 10) / scale
            column = min(COLUMNS - 1, max(0, int((x - die_box[0]) // width)))
            row = min(ROWS - 1, max(0, int((y - die_box[1]) // height)))
            found.add((column, row))
    return changed, found


def main(folders):
    def_path = base_path = None
    if folders and folders[0] == "--def":
        def_path, folders = folders[1], folders[2:]
    if folders and folders[0] == "--base":
        base_path, folders = folders[1], folders[2:]
    union = set()
    for folder in folders:
        found = windows(folder)
        union |= found
        names = " ".join(f"{c}.{r}" for c, r in sorted(found))
        print(f"{folder}: {len(found)} windows: {names}")
    never = sorted({(c, r) for c in range(COLUMNS) for r in range(ROWS)} - union)
    print(f"union: {len(union)} of {COLUMNS * ROWS} windows judged; never judged: {len(never)}")
    if never:
        print("never judged: " + " ".join(f"{c}.{r}" for c, r in never))
    if never and def_path:
        die_box, boxes = memories(def_path)
        shares = [memory_share(c, r, die_box, boxes) for c, r in never]
        print("never judged, share over a memory: "
              + " ".join(f"{c}.{r} {100 * share:.0f}%" for (c, r), share in zip(never, shares)))
        print(f"never judged and at least half over a memory: {sum(share >= 0.5 for share in shares)}")
    if def_path and base_path:
        changed, wanted = changed_windows(def_path, base_path)
        missed = sorted(wanted - union)
        print(f"changed wiring: {len(changed)} nets in {len(wanted)} windows: "
              + " ".join(f"{c}.{r}" for c, r in sorted(wanted)))
        print(f"changed wiring never judged: {len(missed)}" + (": " + " ".join(f"{c}.{r}" for c, r in missed)
                                                                 if missed else ""))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    main(sys.argv[1:])
