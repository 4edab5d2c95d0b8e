"""Prints the [power] sources of signoff/txpm.toml for a final DEF.

The chip's bumps stand on a grid of 21.6 um, every other place filled, so that
each row holds one rail and the rows alternate. Along a row the bumps of a rail
are 43.2 um apart, and so are the rows of one rail. Each bump's pad lands on
the M9 straps of its net that lie under it, and a source is given every 6 um
along each of them.
"""

import math
import re
import sys

GRID = 21.6
PAD = 24.0
STEP = 6.0
LAYER = "M9"


def straps(text, net):
    """{x: (y low, y high)} of the net's M9 straps, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    special = text[text.index("\nSPECIALNETS"):]
    body = re.search(rf"^\s*- {net}\b.*?;\s*$", special, re.M | re.S)[0]
    found = {}
    for x0, y0, x1, y1 in re.findall(rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if x0 == x1:
            found[int(x0) / units] = (int(y0) / units, int(y1) / units)
    return found


def centred(length):
    """Places on the grid, centred on a side of this length."""
    count = math.floor(length / GRID) + 1
    first = (length - (count - 1) * GRID) / 2
    return [first + GRID * index for index in range(count)]


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = (int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    columns = [x0 + x for x in centred(x1 - x0)]
    rows = [y0 + y for y in centred(y1 - y0)]
    sources = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        net = "VDD" if row % 2 else "VSS"
        lines = straps(text, net)
        for column, x in enumerate(columns):
            if (row + column) % 2:
                continue
            points = []
            for strap, (low, high) in sorted(lines.items()):
                if abs(strap - x) > PAD / 2:
                    continue
                for offset in (-1.5 * STEP, -0.5 * STEP, 0.5 * STEP, 1.5 * STEP):
                    if low + 1 <= y + offset <= high - 1:
                        points.append(f'["{LAYER}", {strap:.2f}, {y + offset:.2f}]')
            if points:
                sources[net].append(points)
    for net, bumps in sources.items():
        print(f"sources.{net} = [")
        for points in bumps:
            print("    " + ", ".join(points) + ",")
        print("]")
    print(f"# {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS bumps", file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1])
