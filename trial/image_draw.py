import os

import pya

roles = [
    ("block", 0xF4F4F4, 0x444444),
    ("cfr", 0x4477AA, 0x4477AA),
    ("dac", 0x228833, 0x228833),
    ("alarm", 0xEE6677, 0xEE6677),
    ("apb", 0xAA3377, 0xAA3377),
    ("clock", 0xCCBB44, 0xCCBB44),
    ("other", 0x888888, 0x888888),
    ("vss", 0x6688BB, 0x6688BB),
    ("vdd", 0xCC7744, 0xCC7744),
]
paper = 0xFFFFFF

listing = os.environ["IMAGE_LISTING"]
width = int(os.environ["IMAGE_WIDTH"])
target = os.environ["IMAGE_FILE"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("trial")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(roles + [("die", 0, 0)])}
die = None
with open(listing) as source:
    for line in source:
        kind, *edges = line.rstrip("\n").split("\t")
        box = pya.DBox(*map(float, edges))
        if kind == "die":
            die = box
        elif kind in layers:
            # pads are drawn from three rectangles each, cells grown to stay visible at this scale
            if kind not in ("vdd", "vss", "block"):
                box = box.enlarged(0.4, 0.4)
            top.shapes(layers[kind]).insert(box)
        else:
            raise RuntimeError(f"image: unknown entry {kind} in {listing}")
if die is None:
    raise RuntimeError(f"image: {listing} has no die")
top.shapes(layers["die"]).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#%06x" % paper)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (name, fill, outline) in enumerate(roles + [("die", paper, 0x888888)]):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = 1 if name in ("die", "vdd", "vss") else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

window = die.enlarged(4.0, 4.0)
scale = width / window.width()
image = view.get_image_with_options(width, round(window.height() * scale), 1, 1, 0, window, False)
if image.isNull() or not image.save(target, "PNG"):
    raise RuntimeError(f"image: cannot write {target}")
