"""Writes the LEF with m_axis_tvalid moved from the east edge to the west.

    python3 tests/cases/views_lef_pin_west.py GOOD.lef BAD.lef
"""

import re
import sys
from pathlib import Path


def main(source, target):
    text = Path(source).read_text()
    block = re.search(r"  PIN m_axis_tvalid\n.*?  END m_axis_tvalid\n", text, re.S)

    def west(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  0 {y0:g} {x1 - x0:.3f} {y1:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", west, block[0])
    Path(target).write_text(text.replace(block[0], moved))


if __name__ == "__main__":
    main(*sys.argv[1:])
