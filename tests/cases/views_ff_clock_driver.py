"""Writes the fast model as it comes out when the driving cell of clk is
counted into its arcs: every arc of clk starts 10 ps later.

    python3 tests/cases/views_ff_clock_driver.py GOOD.lib BAD.lib
"""

import re
import sys
from pathlib import Path

SHIFT = 10.0
SIGNS = {"rising_edge": 1, "hold_rising": 1, "setup_rising": -1, "min_clock_tree_path": 1, "max_clock_tree_path": 1}


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
    sys.exit(f"unbalanced group at {start}")


def shifted(match, amount):
    numbers = [f"{float(value) + amount:g}" for value in match[2].split(",")]
    return f'{match[1]}{",".join(numbers)}"'


def main(source, target):
    text = Path(source).read_text()
    pieces = []
    done = 0
    changed = 0
    for match in re.finditer(r"timing\(\) \{", text):
        end = group_end(text, match.start())
        group = text[match.start():end]
        kind = re.search(r"timing_type : (\w+);", group)[1]
        related = re.search(r'related_pin : "(\w+)";', group)
        pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]
        if kind not in SIGNS or (related[1] if related else pin) != "clk":
            continue
        amount = SIGNS[kind] * SHIFT

        def values(block):
            return re.sub(r'(")([-0-9.,e]+)"', lambda number: shifted(number, amount), block[0])

        group = re.sub(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{.*?\}", values, group, flags=re.S)
        pieces += [text[done:match.start()], group]
        done = end
        changed += 1
    pieces.append(text[done:])
    Path(target).write_text("".join(pieces))
    print(f"views_ff_clock_driver: {changed} arcs of clk moved by {SHIFT} ps")


if __name__ == "__main__":
    main(*sys.argv[1:])
