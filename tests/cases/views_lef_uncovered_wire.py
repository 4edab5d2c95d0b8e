"""Writes the LEF with an opening in the M6 obstruction over the longest M6
wire of the final DEF, and prints that wire's net and layer.

    python3 tests/cases/views_lef_uncovered_wire.py GOOD.lef FINAL.def BAD.lef
"""

import re
import sys
from pathlib import Path

LAYER = "M6"
WIDTH = 32
UNITS = 1000


def longest_wire(text):
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    best = None
    for net, body in re.findall(r"^\s*- (\S+) (.*?);", nets, re.M | re.S):
        for x0, y0, x1 in re.findall(rf"(?:ROUTED|NEW) {LAYER} \( (\d+) (\d+) \) \( (\d+) \* \)", body):
            low, high = sorted((int(x0), int(x1)))
            if best is None or high - low > best[0]:
                best = (high - low, net, (low, int(y0) - WIDTH // 2, high, int(y0) + WIDTH // 2))
    if best is None:
        sys.exit(f"views_lef_uncovered_wire: no {LAYER} wire in the DEF")
    return best[1], best[2]


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
    if hx0 >= hx1 or hy0 >= hy1:
        return [rect]
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def main(source, layout, target):
    net, (x0, y0, x1, y1) = longest_wire(Path(layout).read_text())
    # a quarter of the wire's length at its middle, so that only this net's
    # shapes reach the opening
    quarter = (x1 - x0) // 4
    hole = (x0 + quarter, y0, x1 - quarter, y1)

    lines = Path(source).read_text().splitlines(keepends=True)
    start = lines.index("  OBS\n")
    layer = None
    output = lines[:start + 1]
    for line in lines[start + 1:]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] == ["RECT"] and layer == LAYER:
            rect = tuple(round(float(word) * UNITS) for word in words[1:5])
            for piece in subtract(rect, hole):
                output.append(f"     RECT  {' '.join(f'{value / UNITS:g}' for value in piece)} ;\n")
        else:
            output.append(line)
    Path(target).write_text("".join(output))
    print(f"{net} {LAYER}")


if __name__ == "__main__":
    main(*sys.argv[1:])
