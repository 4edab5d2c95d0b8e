"""Writes the func SDC with the budgets of clk counted from the output of the
buffer that the clk port drives, well ahead of the registers' mean arrival.

    python3 tests/cases/views_sdc_far_reference.py GOOD.sdc NETLIST.v BAD.sdc
"""

import re
import sys
from pathlib import Path


def root_buffer(netlist):
    for master, name, pins in re.findall(r"^\s*(BUF\w+)\s+(\S+)\s*\((.*?)\);", Path(netlist).read_text(), re.M | re.S):
        if re.search(r"\.A\(clk\)", pins):
            return name.lstrip("\\")
    sys.exit("views_sdc_far_reference: no buffer on the clk port")


def main(source, netlist, target):
    pin = f"{root_buffer(netlist)}/Y"
    text = Path(source).read_text()
    bad, count = re.subn(r"(-clock \[get_clocks \{clk\}\] .*?-reference_pin \[get_pins \{)[^}]*",
                         lambda match: match[1] + pin, text)
    if not count:
        sys.exit("views_sdc_far_reference: no budget of clk")
    Path(target).write_text(bad)
    print(f"views_sdc_far_reference: {count} budgets of clk on {pin}")


if __name__ == "__main__":
    main(*sys.argv[1:])
