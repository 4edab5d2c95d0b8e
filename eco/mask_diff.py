import re
import sys

import klayout.db as db


def shapes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return layout.dbu, regions


# layer names from the kit's layer properties, where given
def layer_names(path):
    names = {}
    if path:
        with open(path) as handle:
            text = handle.read()
        for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*"
                                                r"<source>(\d+)/(\d+)@\d+</source>", text):
            names[(int(layer), int(datatype))] = name
    return names


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: mask_diff.py BASE.gds CHANGED.gds [LAYERS.lyp]")
    names = layer_names(sys.argv[3] if len(sys.argv) == 4 else None)
    base_dbu, base = shapes(sys.argv[1])
    changed_dbu, changed = shapes(sys.argv[2])
    if base_dbu != changed_dbu:
        sys.exit(f"mask_diff: the databases' units differ ({base_dbu} and {changed_dbu})")

    # area of each layer's difference, both ways, in um2
    differing = 0
    for key in sorted(set(base) | set(changed)):
        before = base.get(key, db.Region())
        after = changed.get(key, db.Region())
        added = (after - before).area() * base_dbu * base_dbu
        removed = (before - after).area() * base_dbu * base_dbu
        if added or removed:
            differing += 1
            name = names.get(key, "unnamed")
            print(f"mask_diff: {key[0]}/{key[1]} ({name}) differs: {added:.3f} um2 added, {removed:.3f} um2 removed")
    print(f"mask_diff: {differing} of {len(set(base) | set(changed))} layers differ")


main()
