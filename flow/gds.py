import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the technology names its LEF relative to the DEF's folder; absolute paths
# keep the vias wherever the DEF lies
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the DEF's cells hold only their LEF abstracts: empty them and take the
# kit's drawn cells in their place, keeping the vias of the routing
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
result.write(gds_file)
print(f"gds: wrote {gds_file} with {result.cells()} cells")
