import os

import pya

units = [
    ("lane 0", 0x4477AA, "lane 0"),
    ("lane 1", 0xEE6677, "lane 1"),
    ("lane 2", 0x228833, "lane 2"),
    ("lane 3", 0xCCBB44, "lane 3"),
    ("u_mean", 0x66CCEE, "mean unit"),
    ("u_report", 0xAA3377, "report unit"),
    ("other", 0xBBBBBB, "clock tree and top level"),
    ("spare", 0x222222, "spares"),
]
ink = 0x222222
paper = 0xFFFFFF
memory_fill = 0xF4F4F4

listing = os.environ["IMAGE_FLOORPLAN"]
width = int(os.environ["IMAGE_WIDTH"])
target = os.environ["IMAGE_FILE"]

die = None
cells = {}
memories = []
pins = {}
# klayout leaves with status 0 after sys.exit with a message, so every fault
# below raises instead
with open(listing) as source:
    for line in source:
        kind, name, *edges = line.rstrip("\n").split("\t")
        box = pya.DBox(*map(float, edges))
        if kind == "die":
            die = box
        elif kind == "cell":
            cells.setdefault(name, []).append(box)
        elif kind == "memory":
            memories.append((name, box))
        elif kind == "pin":
            pins.setdefault(name, []).append(box)
        else:
            raise RuntimeError(f"image: unknown entry {kind} in {listing}")

if die is None or not memories or not pins:
    raise RuntimeError(f"image: {listing} lacks the die, the memories or the pins")
known = [name for name, _, _ in units]
for name in cells:
    if name not in known:
        raise RuntimeError(f"image: no colour for the cells of {name}")
for name in known:
    if name not in cells:
        raise RuntimeError(f"image: no cell belongs to {name}")

# layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


for name, _, _ in units:
    for box in cells[name]:
        top.shapes(layer(name)).insert(box)

for name, box in memories:
    top.shapes(layer("memory")).insert(box)

# pins are a few tens of nanometres wide, so each is drawn as a tick from the
# die edge outward
tick = 1.2
for boxes in pins.values():
    for box in boxes:
        centre = box.center()
        if box.left <= die.left:
            mark = pya.DBox(die.left - tick, centre.y - 0.06, die.left, centre.y + 0.06)
        elif box.right >= die.right:
            mark = pya.DBox(die.right, centre.y - 0.06, die.right + tick, centre.y + 0.06)
        elif box.bottom <= die.bottom:
            mark = pya.DBox(centre.x - 0.06, die.bottom - tick, centre.x + 0.06, die.bottom)
        else:
            mark = pya.DBox(centre.x - 0.06, die.top, centre.x + 0.06, die.top + tick)
        top.shapes(layer("pin")).insert(mark)

top.shapes(layer("die")).insert(die)

# view
view = pya.LayoutView()
view.set_config("background-color", "#%06x" % paper)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(name, fill, outline, line, hollow=False):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layers[name] + 1)
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)


for name, value, _ in units:
    show(name, value, value, 0)
show("memory", memory_fill, ink, 2)
show("pin", ink, ink, 1)
show("die", paper, 0x888888, 1, hollow=True)

margin_side = 8.0
margin_top = 7.0
margin_bottom = 16.0
window = pya.DBox(die.left - margin_side, die.bottom - margin_bottom,
                  die.right + margin_side, die.top + margin_top)
scale = width / window.width()
height = round(window.height() * scale)
image = view.get_image_with_options(width, height, 1, 1, 0, window, False)
if image.isNull():
    raise RuntimeError("image: the layout view drew nothing")


def pixel(x, y):
    return pya.QPointF((x - window.left) * scale, (window.top - y) * scale)


def colour(value):
    return pya.QColor((value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF)


# labels
# text needs Qt's font database, which klayout -zz lacks (it crashes there),
# so this script runs under klayout -z on the offscreen platform; sizes are in
# microns like the layout, so the picture keeps its look at any width
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setPen(colour(ink))


def use_font(size):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(round(size * scale))
    painter.setFont(font)
    return painter.fontMetrics()


def two_lines(text):
    middle = len(text) / 2
    spaces = [index for index, letter in enumerate(text) if letter == " "]
    if not spaces:
        return [text]
    cut = min(spaces, key=lambda index: abs(index - middle))
    return [text[:cut], text[cut + 1:]]


def label(lines, x, y, angle=0):
    metrics = painter.fontMetrics()
    step = metrics.lineSpacing()
    rise = metrics.ascent() - metrics.descent()
    painter.save()
    painter.translate(pixel(x, y))
    painter.rotate(angle)
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * step
        span = metrics.horizontalAdvance(line)
        painter.drawText(pya.QPointF(-span / 2, offset + rise / 2), line)
    painter.restore()


use_font(3.0)
for name, box in memories:
    centre = box.center()
    label(two_lines(name), centre.x, centre.y, -90)

use_font(3.4)
gap = tick + 2.6
for name, boxes in pins.items():
    group = pya.DBox()
    for box in boxes:
        group += box
    centre = group.center()
    if group.left <= die.left:
        label([name], die.left - gap, centre.y, -90)
    elif group.right >= die.right:
        label([name], die.right + gap, centre.y, 90)
    elif group.bottom <= die.bottom:
        label([name], centre.x, die.bottom - gap)
    else:
        label([name], centre.x, die.top + gap)

# legend
metrics = use_font(3.4)
swatch = metrics.ascent()
spacing = swatch
entries = [(value, text, metrics.horizontalAdvance(text)) for _, value, text in units]
span = sum(swatch + spacing / 2 + advance for _, _, advance in entries) + spacing * (len(entries) - 1)
if span > width:
    raise RuntimeError(f"image: the legend needs {span:.0f} pixels, more than {width}")
x = (width - span) / 2
y = pixel(0, die.bottom - margin_bottom / 2 - 2.0).y
for value, text, advance in entries:
    painter.fillRect(pya.QRectF(x, y - swatch, swatch, swatch), colour(value))
    painter.drawText(pya.QPointF(x + swatch + spacing / 2, y), text)
    x += swatch + spacing / 2 + advance + spacing
painter.end()

if not image.save(target, "PNG"):
    raise RuntimeError(f"image: cannot write {target}")
