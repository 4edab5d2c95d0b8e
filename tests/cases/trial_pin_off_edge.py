"""Writes the LEF with s_axis_tvalid moved 2 um in from the west edge, under the obstruction.

    python3 tests/cases/trial_pin_off_edge.py GOOD.lef BAD.lef
"""

import re
import sys
from pathlib import Path

INSET = 2.0


def main(source, target):
    text = Path(source).read_text()
    block = re.search(r"  PIN s_axis_tvalid\n.*?  END s_axis_tvalid\n", text, re.S)
    if not block:
        sys.exit(f"{source}: no pin s_axis_tvalid")

    def inward(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0 + INSET:g} {y0:g} {x1 + INSET:g} {y1:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", inward, block[0])
    if moved == block[0]:
        sys.exit(f"{source}: s_axis_tvalid has no shape")
    Path(target).write_text(text.replace(block[0], moved))


if __name__ == "__main__":
    main(*sys.argv[1:])
