#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
import textwrap

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells
from spare_cells import Unreadable

SLEW = 20.0
LOAD = 2.0
CORNERS = ("FF", "SS")
DELAY_ARCS = {None, "combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


# the kit ends some simple attributes at the line's end, without ';'
LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:(\})|([\w.]+)\s*(?::[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|'
                           r'\(([^)]*)\)\s*(\{|;)?))', re.S)


# one Liberty group from its opening brace: attributes and child groups
def parse_group(text, position):
    attributes, groups = {}, []
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"cannot read the Liberty text at '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            return attributes, groups, position
        name = match.group(2)
        if match.group(3) is not None:
            attributes[name] = match.group(3).strip('"')
        elif match.group(5) == "{":
            inner, children, position = parse_group(text, position)
            groups.append((name, match.group(4).strip().strip('"'), inner, children))
        else:
            attributes[name] = match.group(4)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def between(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return 0, 0.0


def lookup(table, template, slew, load):
    attributes = table[2]
    first = numbers(attributes.get("index_1", template.get("index_1", "")))
    second = numbers(attributes.get("index_2", template.get("index_2", "")))
    values = numbers(attributes.get("values", ""))
    if not first or not second or len(values) != len(first) * len(second):
        raise Unreadable(f"a table of template {table[1]} is not two-dimensional")
    if template.get("variable_1") == "total_output_net_capacitance":
        slew, load = load, slew
    row, row_part = between(first, slew)
    column, column_part = between(second, load)
    grid = [values[index * len(second):(index + 1) * len(second)] for index in range(len(first))]
    low = grid[row][column] + (grid[row][column + 1] - grid[row][column]) * column_part
    high = grid[row + 1][column] + (grid[row + 1][column + 1] - grid[row + 1][column]) * column_part
    return low + (high - low) * row_part


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        time = re.search(r'time_unit\s*:\s*"([^"]*)"', self.text)
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", self.text)
        if not time or time.group(1) != "1ps" or not load or (float(load.group(1)), load.group(2)) != (1.0, "ff"):
            raise Unreadable(f"{path} does not count in ps and fF")
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", self.text):
            self.templates[match.group(1)] = dict(re.findall(r"(\w+)\s*[:(]\s*\"?([^;\"]*)\"?\s*\)?\s*;",
                                                             match.group(2)))

    def cell(self, name):
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
        return parse_group(self.text, match.end())[1] if match else None

    # worst rise and fall delay over a cell's delay arcs, None without arcs
    def delay(self, groups, slew, load):
        rise, fall = [], []
        for kind, pin, attributes, children in groups:
            if kind != "pin" or attributes.get("direction") != "output":
                continue
            for timing in children:
                if timing[0] != "timing" or timing[2].get("timing_type") not in DELAY_ARCS:
                    continue
                for table in timing[3]:
                    if table[0] not in ("cell_rise", "cell_fall"):
                        continue
                    if table[1] not in self.templates and "index_1" not in table[2]:
                        raise Unreadable(f"{self.path}: pin {pin} uses the unknown template {table[1]}")
                    value = lookup(table, self.templates.get(table[1], {}), slew, load)
                    (rise if table[0] == "cell_rise" else fall).append(value)
        if not rise and not fall:
            return None
        return max(rise, default=None), max(fall, default=None)


def delays(platform, masters, slew, load):
    found = {}
    for corner in CORNERS:
        pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_LVT_{corner}_*.lib*")
        paths = sorted(path for path in glob.glob(pattern) if re.search(r"\.lib(\.gz)?$", path))
        if not paths:
            raise Unreadable(f"no LVT Liberty files at {corner} under {platform}/lib/NLDM")
        for path in paths:
            library = Library(path)
            for master in masters:
                groups = library.cell(master) if (master, corner) not in found else None
                if groups is not None:
                    found[master, corner] = library.delay(groups, slew, load)
        missing = sorted(master for master in masters if (master, corner) not in found)
        if missing:
            raise Unreadable(f"no Liberty model at {corner} for {', '.join(missing)}")
    return found


def shown(pair):
    if pair is None:
        return "no arc"
    return " / ".join("-" if value is None else f"{value:.1f}" for value in pair)


def paragraph(text):
    return textwrap.fill(text, 78).split("\n") + [""]


# the integration notes include the parts between the '.. part:' lines
def document(args, plan, banks, masters, layout, timing, figures):
    share, cell_area, spare_area, worst, worst_kind, revision = figures
    regions = spare_cells.Regions(layout, masters)
    wide = sum(1 for bank in banks.members if banks.delays(bank) == plan.region_delays)
    lines = ["Spare cells", "===========", "",
             f"Generated by ``make spare-table`` (``scripts/spare_table.py``) from the final DEF of run "
             f"``{args.run}``.", ""]
    lines += paragraph(
        f"The block carries {banks.count} banks of spare cells for changes made in metal alone, named, tied and "
        f"placed as the specification's section Spare cells describes. The banks in the report unit's region "
        f"hold {plan.region_delays} delay cells ({wide} banks) and the others {plan.counts['delay']}. The revision "
        f"field of ``ID`` reads 0x{revision:02x} from its eight tie-cell pairs.")

    lines += [".. part: kinds", ""]
    lines += paragraph(
        f"The spares take {spare_area:,.2f} um2, {share:.2f}% of the {cell_area:,.2f} um2 of standard cells, and "
        f"every other standard cell lies within {worst:.1f} um of a spare of each kind (Manhattan, centre to "
        f"centre, worst for the {worst_kind}). The delays are the worst arc of each cell in the kit's LVT NLDM "
        f"tables, rise and fall, at {SLEW:g} ps input slew and {LOAD:g} fF load, and the flop's is clock to "
        f"output.")
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - kind", "     - master", "     - per bank", "     - cells", "     - area (um2)",
              "     - FF rise / fall (ps)", "     - SS rise / fall (ps)"]
    for kind, master, count, cells, area in spare_cells.spare_areas(banks, masters):
        row = ["input tie" if kind == "tie" else kind, master, count, cells, f"{area:.2f}",
               shown(timing[master, "FF"]), shown(timing[master, "SS"])]
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    lines += [""]

    lines += [".. part: banks", ""]
    lines += paragraph(
        "A bank's position is the lower-left corner of its cells. Its region is the gap between two "
        "neighbouring memories that holds the bank's centre, or the open core.")
    lines += [".. csv-table::", "   :header: bank, x (um), y (um), region, delay cells", ""]
    for bank in range(banks.count):
        x0, y0, x1, y1 = banks.box(bank, masters, layout.units)
        label = regions.names[regions.of(numpy.array([(x0 + x1) / 2]), numpy.array([(y0 + y1) / 2]))[0]]
        lines.append(f"   {bank}, {x0:.3f}, {y0:.3f}, {label}, {banks.delays(bank)}")
    lines += ["", ".. part: end"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="writes the spare-cell tables of the integration notes")
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the layout run named in the document")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--settings", default=os.path.join(spare_cells.ROOT, "flow", "settings.tcl"))
    parser.add_argument("--rtl", default=os.path.join(spare_cells.ROOT, "rtl", "txpm_report_apb.sv"))
    args = parser.parse_args()

    try:
        plan = spare_cells.spare_plan(args.settings)
        masters, layout = spare_cells.read_layout(args.layout, args.platform, [])
        banks = spare_cells.Banks(layout, masters, plan)
        check = spare_cells.Check(layout, masters)
        spare_cells.check_banks(check, banks)
        if check.faults or not banks.count:
            raise Unreadable(check.faults[0] if check.faults else "no spare banks in the layout")
        revision, _ = spare_cells.check_revision(check, spare_cells.read_revision(args.rtl))
        if check.faults:
            raise Unreadable(check.faults[0])

        spare_area = sum(row[4] for row in spare_cells.spare_areas(banks, masters))
        cell_area, others = spare_cells.standard_cells(layout, masters, banks)
        _, _, _, distances = spare_cells.reach(layout, masters, banks, others)
        worst_kind = max(distances, key=lambda kind: distances[kind].max())
        figures = (100.0 * spare_area / cell_area, cell_area, spare_area, float(distances[worst_kind].max()),
                   worst_kind, revision)
        timing = delays(args.platform, {master for _, master, _ in plan.kinds} | {plan.tie}, SLEW, LOAD)
        text = document(args, plan, banks, masters, layout, timing, figures)
    except Unreadable as error:
        print(f"spare-table: FAIL {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"spare-table: wrote {args.output}, {banks.count} banks from {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
