"""Writes the model as it comes out of a session that holds scan_en at 0:
scan_en keeps its pin and capacitance but has no timing arcs.

    python3 tests/cases/views_lib_no_scan_en.py GOOD.lib BAD.lib
"""

import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
    sys.exit(f"unbalanced group at {start}")


def main(source, target):
    text = Path(source).read_text()
    pin = re.search(r'pin\("scan_en"\) \{', text)
    if not pin:
        sys.exit("views_lib_no_scan_en: no pin scan_en")
    end = group_end(text, pin.start())
    body = text[pin.start():end]
    removed = 0
    while (timing := re.search(r"\n\s*timing\(\) \{", body)):
        body = body[:timing.start()] + body[group_end(body, timing.start()) + 1:]
        removed += 1
    Path(target).write_text(text[:pin.start()] + body + text[end:])
    print(f"views_lib_no_scan_en: {removed} arcs of scan_en removed")


if __name__ == "__main__":
    main(*sys.argv[1:])
