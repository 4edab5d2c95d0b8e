"""Checks the hand-off views against the final layout.

    python3 scripts/check_views.py --views DIR --check DIR --work DIR --def DEF
        --gds GDS --power signoff/txpm.toml --tech TECH.lef --macros DIR --sdc FUNC.sdc
        --shift-sdc SHIFT.sdc --spef SPEF --sta "sta -exit" [--timeout S]
"""

import argparse
import concurrent.futures
import fnmatch
import functools
import hashlib
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# worst allowed difference between the model's and the flat port slack, in ps
TOLERANCE = 4.0
# worst allowed difference between the port slacks of the view and the block's
# own constraints, in ps; those count from the register nearest the mean
# arrival, and no buffer of the tree matches that register's early and late
# arrival alike within 1.6 ps at both corners, so the view, which must count
# from a buffer whose name the flow fixes, is held to 2 ps
BUDGET_TOLERANCE = 2.0
# in shift, a budget counts from a buffer ahead of every clock gate where the
# buffer nearest the mean stands behind one, since a timer may pass no rising
# edge through a gate whose test enable is held at 1; such a buffer stands up
# to about 2 ps from the registers' mean in early or late arrival, so those
# ports are held to 3 ps
SHIFT_REFERENCE_TOLERANCE = 3.0
CLOCKS = ("clk", "pclk")
REFERENCES = [f"{clock}_{kind}/Y" for clock in CLOCKS for kind in ("reference", "shift_reference")]
METALS = tuple(f"M{level}" for level in range(1, 10))
# the resets have no hold check, so their models have setup arcs only
RESETS = ("rst_n", "presetn")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
UNITS = 1000
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def nanometres(word):
    return round(float(word) * UNITS)


def microns(rect):
    return "(" + " ".join(f"{value / UNITS:g}" for value in rect) + ")"


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, touches in (("west", x0 == 0), ("east", x1 == width),
                                        ("south", y0 == 0), ("north", y1 == height)) if touches]
    return "+".join(sides) or "inside"


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    context = []
    pin = port = layer = None
    finished = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        where = context[-1] if context else "library"
        key = words[0]
        if where == "library" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if where == "library" and key == "UNITS":
            context.append("units")
        elif where == "units" and key == "DATABASE" and words[1:3] == ["MICRONS", str(UNITS)]:
            continue
        elif where == "library" and key == "MACRO":
            macro["name"] = words[1]
            context.append("macro")
        elif where == "library" and words == ["END", "LIBRARY"]:
            finished = True
        elif where == "macro" and key in ("FOREIGN", "CLASS"):
            macro[key.lower()] = words[1]
        elif where == "macro" and key == "SIZE" and words[2] == "BY":
            macro["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif where == "macro" and key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"ports": []})
            context.append("pin")
        elif where == "macro" and key == "OBS":
            context.append("obs")
        elif where == "pin" and key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[1]
        elif where == "pin" and key == "PORT":
            port = []
            pin["ports"].append(port)
            context.append("port")
        elif where in ("port", "obs") and key == "LAYER":
            layer = words[1]
        elif where == "port" and key == "RECT":
            port.append((layer, tuple(nanometres(word) for word in words[1:5])))
        elif where == "obs" and key == "RECT":
            macro["obstructions"].setdefault(layer, []).append(tuple(nanometres(word) for word in words[1:5]))
        elif key == "END" and where != "library":
            context.pop()
        else:
            raise Unreadable(f"{path}:{number}: {line.strip()}")
    if context or not finished:
        raise Unreadable(f"{path}: ends inside {context[-1] if context else 'the library'}")
    return macro


# technology

def read_tech(path):
    """{layer: (width, spacing)} of the routing layers and {via: [(layer, rect)]}
    of the fixed vias, in nm."""
    layers, vias = {}, {}
    block = name = layer = None
    table = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if block is None and words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
            block = name = words[0]
        elif block is None and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
            block, name, layer, table = words[0], words[1], None, False
            if block == "VIA":
                vias[name] = []
        elif block and words == ["END", name]:
            block = None
        elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
            layers.setdefault(name, [None, None])
        elif block == "LAYER" and name in layers:
            if words[0] == "WIDTH" and len(words) == 2 and not table:
                layers[name][0] = nanometres(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and layers[name][1] is None:
                layers[name][1] = nanometres(words[1])
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH" and len(words) > 2 and layers[name][1] is None:
                layers[name][1] = min(nanometres(word) for word in words[2:])
        elif block == "VIA" and words[0] == "LAYER":
            layer = words[1]
        elif block == "VIA" and words[0] == "RECT":
            vias[name].append((layer, tuple(nanometres(word) for word in words[1:5])))
    for name, (width, spacing) in layers.items():
        if width is None or spacing is None:
            raise Unreadable(f"{path}: no width or spacing for {name}")
    return {name: tuple(values) for name, values in layers.items()}, vias


# geometry

def overlap(first, second):
    """The common part of two rectangles with an area, or None."""
    x0, y0 = max(first[0], second[0]), max(first[1], second[1])
    x1, y1 = min(first[2], second[2]), min(first[3], second[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def subtract(rect, cutter):
    """The pieces of rect outside cutter."""
    common = overlap(rect, cutter)
    if common is None:
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = [(x0, y0, x1, common[1]), (x0, common[3], x1, y1),
              (x0, common[1], common[0], common[3]), (common[2], common[1], x1, common[3])]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def remainder(rects, cutters):
    for cutter in cutters:
        rects = [piece for rect in rects for piece in subtract(rect, cutter)]
    return rects


def grown(rect, margin, width, height):
    x0, y0, x1, y1 = rect
    return (max(0, x0 - margin), max(0, y0 - margin), min(width, x1 + margin), min(height, y1 + margin))


class Grid:
    """Rectangles binned by the cells of a coarse grid."""

    STEP = 2000

    def __init__(self, rects):
        self.cells = {}
        for rect in rects:
            for cell in self.spanned(rect):
                self.cells.setdefault(cell, []).append(rect)

    def spanned(self, rect):
        x0, y0, x1, y1 = rect
        return ((i, j) for i in range(x0 // self.STEP, x1 // self.STEP + 1)
                for j in range(y0 // self.STEP, y1 // self.STEP + 1))

    def near(self, rect):
        found = set()
        for cell in self.spanned(rect):
            found.update(self.cells.get(cell, ()))
        return found


# DEF

@functools.cache
def def_text(path):
    return Path(path).read_text()


def read_die(path):
    text = def_text(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    if units != UNITS:
        raise Unreadable(f"{path}: {units} units a micron")
    die = tuple(int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups())
    if die[:2] != (0, 0):
        raise Unreadable(f"{path}: the die does not start at the origin")
    return die[2:]


def read_def(path):
    text = def_text(path)
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: pin statement {' '.join(words[:6])}")
        pin = pins[words[1]] = {"shapes": []}
        pending = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{path}: pin {words[1]} at {words[index]}")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER" and words[index + 3] == "(" and words[index + 7] == "(":
                offsets = [int(words[index + step]) for step in (4, 5, 8, 9)]
                pending.append((words[index + 2], offsets))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER") and words[index + 2] == "(":
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                turn = ORIENTATIONS[orientation]
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = sorted(x + corner[0] for corner in corners)
                    ys = sorted(y + corner[1] for corner in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
                index += 7
            else:
                raise Unreadable(f"{path}: pin {words[1]} at + {key}")
        if pending:
            raise Unreadable(f"{path}: pin {words[1]} has a shape without a place")
    used = set()
    for name in ("SPECIALNETS", "NETS"):
        start = text.index(f"\n{name} ")
        body = text[start:text.index(f"\nEND {name}", start)]
        used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+|Pad)\b", body))
    used.update(layer for pin in pins.values() for layer, _ in pin["shapes"])
    return {"die": read_die(path), "pins": pins, "layers": used}


def def_vias(text, fixed):
    """{via: [(layer, rect)]} of the DEF's own vias and the technology's."""
    found = dict(fixed)
    if "\nVIAS " not in text:
        return found
    section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        name = words[1]
        shapes = found[name] = []
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"via {name} at {words[index]}")
            key = words[index + 1]
            if key == "RECT":
                numbers = [int(words[index + step]) for step in (4, 5, 8, 9)]
                shapes.append((words[index + 2], tuple(numbers)))
                index += 11
            elif key in ("VIARULE", "PATTERN"):
                index += 3
            elif key == "LAYERS":
                rule[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = [int(word) for word in words[index + 2:index + 4]]
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(word) for word in words[index + 2:index + 6]]
                index += 6
            else:
                raise Unreadable(f"via {name} at + {key}")
        if rule:
            bottom, _, top = rule["LAYERS"]
            rows, columns = rule["ROWCOL"]
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
            offsets = rule.get("OFFSET", (0, 0, 0, 0))
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, (bottom_x, bottom_y), offsets[:2]),
                                                                     (top, (top_x, top_y), offsets[2:])):
                x, y = origin_x + shift_x, origin_y + shift_y
                shapes.append((layer, (round(x - half_x - enclose_x), round(y - half_y - enclose_y),
                                       round(x + half_x + enclose_x), round(y + half_y + enclose_y))))
    return found


def net_shapes(text, layers, fixed_vias):
    """Yields (net, layer, rect) of every wire, patch and via landing of the
    DEF's NETS and SPECIALNETS on the routing layers, in nm. Regular wires
    reach half their width past each end, special wires end flush."""
    vias = def_vias(text, fixed_vias)
    rules = {}
    if "\nNONDEFAULTRULES " in text:
        section = text[text.index("\nNONDEFAULTRULES "):text.index("\nEND NONDEFAULTRULES")]
        for statement in section.split(";")[1:]:
            words = statement.split()
            if words:
                rules[words[1]] = {words[index + 2]: int(words[index + 4]) for index, word in enumerate(words)
                                   if word == "+" and words[index + 1] == "LAYER" and words[index + 3] == "WIDTH"}
    for section_name in ("SPECIALNETS", "NETS"):
        special = section_name == "SPECIALNETS"
        start = text.index(f"\n{section_name} ")
        section = text[text.index("\n", start + 1):text.index(f"\nEND {section_name}", start)]
        for statement in section.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise Unreadable(f"{section_name} statement {' '.join(words[:6])}")
            yield from wiring(words, special, layers, rules, vias)


def wiring(words, special, layers, rules, vias):
    net = words[1]
    count = len(words)
    widths = {}
    index = 2
    routing = False
    layer = width = None
    previous = None
    while index < count:
        word = words[index]
        if word == "(" and not routing:
            index = words.index(")", index) + 1
        elif word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                layer, index, width, previous = path_start(words, index + 2, special, layers, widths)
            elif key == "SHIELD":
                routing = True
                layer, index, width, previous = path_start(words, index + 3, special, layers, widths)
            elif key == "NONDEFAULTRULE":
                widths = rules[words[index + 2]]
                index += 3
            elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                index += 3
            elif key == "RECT" and special:
                numbers = [int(words[index + step]) for step in (4, 5, 8, 9)]
                yield net, words[index + 2], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                index += 11
                routing = False
            else:
                raise Unreadable(f"net {net} at + {key}")
        elif word == "NEW" and routing:
            layer, index, width, previous = path_start(words, index + 1, special, layers, widths)
        elif not routing:
            raise Unreadable(f"net {net} at {word}")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            reach = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if previous is not None and previous[3]:
                yield net, layer, segment(previous, (x, y, reach), width, net)
            previous = (x, y, reach, True)
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y, 0, False)
            index = close + 1
        elif word == "RECT":
            offsets = [int(words[index + step]) for step in (2, 3, 4, 5)]
            x, y = previous[:2]
            yield net, layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            index += 7
        elif word == "MASK":
            index += 2
        elif word in vias:
            x, y = previous[:2]
            turn = ORIENTATIONS["N"]
            index += 1
            if index < count and words[index] in ORIENTATIONS:
                turn = ORIENTATIONS[words[index]]
                index += 1
            landed = []
            for via_layer, (x0, y0, x1, y1) in vias[word]:
                if via_layer in layers:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = sorted(x + corner[0] for corner in corners)
                    ys = sorted(y + corner[1] for corner in corners)
                    landed.append(via_layer)
                    yield net, via_layer, (xs[0], ys[0], xs[1], ys[1])
            other = [name for name in landed if name != layer]
            if other:
                layer = other[0]
                width = width if special else widths.get(layer, layers[layer][0])
            previous = (x, y, 0 if special else width // 2, True)
            if index < count and words[index] == "DO":
                raise Unreadable(f"net {net} has a via array")
        else:
            raise Unreadable(f"net {net} at {word}")


def path_start(words, index, special, layers, widths):
    """The layer, next index and width of a path that starts at index."""
    layer = words[index]
    index += 1
    if special:
        width = int(words[index])
        index += 1
    else:
        width = widths.get(layer, layers.get(layer, (0, 0))[0])
        if words[index] == "TAPER":
            width = layers.get(layer, (0, 0))[0]
            index += 1
        elif words[index] == "TAPERRULE":
            raise Unreadable(f"taper rule {words[index + 1]}")
    return layer, index, width, None


def segment(start, end, width, net):
    (x0, y0, reach0), (x1, y1, reach1) = start[:3], end[:3]
    half = width / 2
    if y0 == y1:
        (low, low_reach), (high, high_reach) = sorted([(x0, reach0), (x1, reach1)])
        return (low - low_reach, round(y0 - half), high + high_reach, round(y0 + half))
    if x0 == x1:
        (low, low_reach), (high, high_reach) = sorted([(y0, reach0), (y1, reach1)])
        return (round(x0 - half), low - low_reach, round(x0 + half), high + high_reach)
    raise Unreadable(f"net {net} has a diagonal wire")


def check_lef(lef_path, def_path, power_path, tech_path):
    lef = read_lef(lef_path)
    layout = read_def(def_path)
    width, height = layout["die"]
    faults = []
    if lef.get("class") != "BLOCK":
        faults.append(f"class {lef.get('class')}, not BLOCK")
    if lef.get("size") != (width, height):
        faults.append(f"size {lef.get('size')} nm, die {width} x {height} nm")

    supplies = {name for name, pin in layout["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    signals = sorted(set(layout["pins"]) - supplies)
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        faults.append(f"{name} is in the LEF only")
    edges = {}
    for name in signals:
        shapes = layout["pins"][name]["shapes"]
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"{name} is missing")
            continue
        found = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1 or len(found) != 1:
            faults.append(f"{name} has {len(found)} shapes in the LEF and {len(shapes)} in the DEF")
            continue
        (def_layer, def_rect), (lef_layer, lef_rect) = shapes[0], found[0]
        def_edge, lef_edge = edge(def_rect, width, height), edge(lef_rect, width, height)
        edges[def_edge] = edges.get(def_edge, 0) + 1
        if def_edge == "inside":
            faults.append(f"{name} is inside the die in the DEF")
        if (lef_layer, lef_edge) != (def_layer, def_edge):
            faults.append(f"{name} on {lef_layer} {lef_edge} in the LEF, {def_layer} {def_edge} in the DEF")
        elif lef_rect != def_rect:
            faults.append(f"{name} at {lef_rect} in the LEF, {def_rect} in the DEF")
        if pin.get("direction") != layout["pins"][name].get("direction"):
            faults.append(f"{name} is {pin.get('direction')} in the LEF, {layout['pins'][name].get('direction')} in the DEF")

    # supply pins on the straps, under the bumps
    sources = tomllib.loads(Path(power_path).read_text())["power"]["sources"]
    landings = {}
    for net in sorted(supplies):
        pin = lef["pins"].get(net)
        if pin is None or pin.get("use") != layout["pins"][net].get("use"):
            faults.append(f"supply pin {net} is missing or of another use")
            continue
        straps = [rect for layer, rect in layout["pins"][net]["shapes"] if layer == "M9"]
        points = [(layer, nanometres(x), nanometres(y)) for layer, x, y in sources.get(net, [])]
        if not points:
            faults.append(f"{net} has no bump sources in {power_path}")
        for layer, x, y in points:
            if not any(shape_layer == layer and inside((x, y, x, y), rect)
                       for port in pin["ports"] for shape_layer, rect in port):
                faults.append(f"{net} source at {x / UNITS} {y / UNITS} lies on no {net} pin")
        for port in pin["ports"]:
            if not any(inside((x, y, x, y), rect) for _, rect in port for _, x, y in points):
                faults.append(f"a {net} port at {port[0][1]} holds no bump source")
            for layer, rect in port:
                if layer != "M9" or not any(inside(rect, strap) for strap in straps):
                    faults.append(f"{net} shape {rect} on {layer} lies on no M9 strap of the DEF")
        landings[net] = (len(pin["ports"]), len(points))

    missing = sorted(layout["layers"] - set(lef["obstructions"]))
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")
    for layer in sorted(set(lef["obstructions"]) - set(METALS)):
        faults.append(f"obstruction on {layer}, which carries no routing")

    # cut-back of each signal pin
    # the opening reaches the layer's spacing past the pin on every side but
    # an opening in an obstruction may stand only at a pin, within the
    # layer's spacing, and only the pin's own net may come into it
    layers, fixed_vias = read_tech(tech_path)
    cutbacks = {}
    for name in signals:
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        net = layout["pins"][name].get("net", name).replace("\\", "")
        for layer, rect in (shape for port in pin["ports"] for shape in port):
            spacing = layers[layer][1]
            cutbacks.setdefault(layer, []).append((net, grown(rect, spacing, width, height)))

    # openings
    openings = {layer: remainder([(0, 0, width, height)], lef["obstructions"].get(layer, [])) for layer in METALS}
    for layer, pieces in openings.items():
        stray = remainder(pieces, [area for _, area in cutbacks.get(layer, [])])
        if stray:
            faults.append(f"{len(stray)} openings on {layer} lie at no pin, first {microns(stray[0])}")

    # routed shapes under the obstructions
    grids = {layer: Grid(pieces) for layer, pieces in openings.items() if pieces}
    own = {}
    for layer, areas in cutbacks.items():
        for net, area in areas:
            own.setdefault((layer, net), []).append(area)
    exposed = {}
    count = 0
    for net, layer, rect in net_shapes(def_text(def_path), layers, fixed_vias):
        if layer not in METALS:
            continue
        count += 1
        if layer not in grids:
            continue
        area = grown(rect, layers[layer][1], width, height)
        parts = [part for piece in grids[layer].near(area) if (part := overlap(piece, area))]
        if parts and remainder(parts, own.get((layer, net.replace("\\", "")), ())):
            exposed.setdefault((net, layer), []).append(rect)
    for (net, layer), rects in sorted(exposed.items()):
        faults.append(f"{net}: {len(rects)} shapes on {layer} lie within the spacing of an opening, "
                      f"first {microns(rects[0])}")

    counts = {layer: len(lef["obstructions"].get(layer, [])) for layer in METALS}
    text = (f"{len(signals)} signal pins ({', '.join(f'{count} {side}' for side, count in sorted(edges.items()))}), "
            f"size {width / UNITS} x {height / UNITS} um, "
            + ", ".join(f"{net} {ports} bump pins over {points} sources" for net, (ports, points) in landings.items())
            + f", obstructions on {len(lef['obstructions'])} layers in "
            + ", ".join(f"{counts[layer]} ({layer})" for layer in METALS) + " rectangles, "
            f"{sum(len(pieces) for pieces in openings.values())} openings, {count} routed shapes checked, "
            f"{len(faults)} faults")
    return faults, text


# Liberty

def lib_ports(path):
    text = Path(path).read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell or cell[1] != "txpm":
        raise Unreadable(f"{path}: no cell txpm")
    types = {match[1]: (int(match[2]), int(match[3])) for match in
             re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;', text)}
    ports = []
    for match in re.finditer(r'^\s*(bus|pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*"?(\w+)"?\s*;\s*)?'
                             r'direction\s*:\s*(\w+)\s*;', text, re.M):
        kind, name, bus_type, direction = match.groups()
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and bus_type not in types:
            raise Unreadable(f"{path}: bus {name} of unknown type {bus_type}")
        ports.append((name, direction, types.get(bus_type)))
    if not ports:
        raise Unreadable(f"{path}: no pins")
    return ports


def write_wrapper(ports, path):
    names = [name for name, _, _ in ports]
    lines = ["// The block's model alone, with its ports brought out under their own names.",
             "module txpm_top (", "  " + ",\n  ".join(names), ");"]
    for name, direction, bits in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % bits if bits else ''}{name};")
    lines.append("  txpm u_block (")
    lines.append("    " + ",\n    ".join(f".{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_rows(path):
    rows = {"port": {}, "annotation": {}}
    done = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 5:
            rows["port"][fields[1]] = fields[2:]
        elif fields[0] == "reference" and len(fields) == 3:
            rows.setdefault("reference", {})[fields[1]] = fields[2]
        elif fields[0] == "annotation" and len(fields) == 3:
            rows["annotation"][fields[1]] = int(fields[2])
        elif fields[0] == "instances" and len(fields) == 2:
            rows["instances"] = int(fields[1])
        elif fields == ["done"]:
            done = True
        else:
            raise Unreadable(f"{path}:{number}: {line}")
    if not done:
        raise Unreadable(f"{path}: the session ended early")
    return rows


def run_sta(options, environment, log):
    command = options.sta.split() + [str(Path(__file__).with_name("check_views.tcl"))]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the session timed out after {options.timeout} s, see {log}")
    if status:
        raise Unreadable(f"the session ended with {status}, see {log}")


def slack(value):
    return None if value in ("INF", "held") else float(value)


def lib_arcs(path):
    """{pin: {kind: {related pin: {table}}}} of the setup, hold and
    clock-to-output arcs of a model."""
    text = Path(path).read_text()
    kinds = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
             "rising_edge": "clock-to-output", "falling_edge": "clock-to-output"}
    arcs = {}
    pin = None
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{', text):
        if match[1] is not None:
            pin = match[1]
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[match.end():end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"?(\w+)', group)
        if pin is None or not kind or (kind[1] in kinds and not related):
            raise Unreadable(f"{path}: a timing group at offset {match.start()} has no pin, type or related pin")
        if kind[1] in kinds:
            tables = set(re.findall(r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(", group))
            arcs.setdefault(pin, {}).setdefault(kinds[kind[1]], {}).setdefault(related[1], set()).update(tables)
    return arcs


def check_arcs(lef, arcs):
    """Faults of the signal pins of the LEF that miss an arc against a clock."""
    faults = []
    for name, pin in sorted(lef["pins"].items()):
        if pin.get("use") != "SIGNAL" or name in CLOCKS:
            continue
        if pin.get("direction") == "INPUT":
            wanted = {"setup": ("rise_constraint", "fall_constraint")}
            if name not in RESETS:
                wanted["hold"] = ("rise_constraint", "fall_constraint")
        else:
            wanted = {"clock-to-output": ("cell_rise", "cell_fall")}
        for kind, tables in wanted.items():
            found = {clock: held for clock, held in arcs.get(name, {}).get(kind, {}).items() if clock in CLOCKS}
            if not found:
                faults.append(f"{name} has no {kind} arc against {' or '.join(CLOCKS)}")
            for clock, held in sorted(found.items()):
                if not set(tables) <= held:
                    faults.append(f"the {kind} arc of {name} against {clock} has only {', '.join(sorted(held))}")
    return faults


def compare_ports(reference, found, tolerance, labels, table_path):
    """Faults, count and worst differences of the port slacks of two runs."""
    faults = []
    for name in sorted(set(reference) ^ set(found)):
        faults.append(f"{name} is {labels[0] if name in reference else labels[1]} only")
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    table = ["port\tdirection\t" + "\t".join(f"{check} {labels[0]}\t{check} {labels[1]}\t{check} difference"
                                            for check in ("setup", "hold"))]
    for name in sorted(set(reference) & set(found)):
        row = [name, reference[name][0]]
        for check, column in (("setup", 1), ("hold", 2)):
            expected, value = slack(reference[name][column]), slack(found[name][column])
            row += [reference[name][column], found[name][column]]
            if expected is None or value is None:
                row.append("")
                if reference[name][column] != found[name][column]:
                    faults.append(f"{name} {check} is {found[name][column]} in the {labels[1]}, "
                                  f"{reference[name][column]} in the {labels[0]}")
                continue
            difference = value - expected
            row.append(f"{difference:+.2f}")
            compared += 1
            if abs(difference) > abs(worst[check][0]) or worst[check][1] is None:
                worst[check] = (difference, name)
            if abs(difference) > (tolerance.get(name, BUDGET_TOLERANCE) if isinstance(tolerance, dict) else tolerance):
                faults.append(f"{name} {check} {value:.2f} ps in the {labels[1]}, {expected:.2f} ps in the "
                              f"{labels[0]} ({difference:+.2f})")
        table.append("\t".join(row))
    Path(table_path).write_text("\n".join(table) + "\n")
    if not compared:
        faults.append("no port has a slack to compare")
    return faults, compared, worst


def time_model(options, corner, sdc, label, free=""):
    lib = Path(options.views) / f"txpm_{corner}.lib"
    work = Path(options.work)
    wrapper = work / "txpm_top.v"
    write_wrapper(lib_ports(lib), wrapper)
    output = work / f"{label}.tsv"
    environment = {"CHECK_RUN": "model", "CHECK_CORNER": corner, "CHECK_MODEL": str(lib),
                   "CHECK_MACROS": options.macros, "CHECK_NETLIST": str(wrapper), "CHECK_TOP": "txpm_top",
                   "CHECK_SDC": sdc, "CHECK_OUTPUT": str(output)}
    if free:
        environment["CHECK_FREE"] = free
    run_sta(options, environment, work / f"{label}.log")
    return read_rows(output)["port"]


def check_lib(options, corner):
    lib = Path(options.views) / f"txpm_{corner}.lib"
    lef = read_lef(Path(options.views) / "txpm.lef")
    arcs = lib_arcs(lib)
    faults = check_arcs(lef, arcs)
    scan = arcs.get("scan_en", {})

    model = time_model(options, corner, options.sdc, f"model_{corner}")
    flat = read_rows(Path(options.check) / f"flat_{corner}.tsv")["port"]
    found, compared, worst = compare_ports(flat, model, TOLERANCE, ("flat", "model"),
                                           Path(options.work) / f"ports_{corner}.tsv")
    faults += found
    text = (f"{len(model)} ports, {compared} slacks compared, worst setup difference "
            f"{worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), worst hold difference "
            f"{worst['hold'][0]:+.2f} ps ({worst['hold'][1]}), tolerance {TOLERANCE} ps, every signal pin with its "
            f"arcs, scan_en with setup against {', '.join(sorted(scan.get('setup', {}))) or 'no clock'} and hold "
            f"against {', '.join(sorted(scan.get('hold', {}))) or 'no clock'}")
    return faults, text


def check_lib_scan(options, corner):
    """The model against the flat timing in shift with scan_en free, where the
    two clocks are one synchronous group and every scan_en arc is timed."""
    model = time_model(options, corner, options.shift_sdc, f"model_shift_{corner}", "scan_en")
    flat = read_rows(Path(options.check) / f"flat_shift_{corner}.tsv")["port"]
    faults, compared, worst = compare_ports(flat, model, TOLERANCE, ("flat", "model"),
                                            Path(options.work) / f"ports_shift_{corner}.tsv")
    scan = [f"scan_en {check} {float(model['scan_en'][column]):.2f} ps flat "
            f"{float(flat['scan_en'][column]):.2f} ps" for check, column in (("setup", 1), ("hold", 2))
            if slack(model.get("scan_en", ["", "INF", "INF"])[column]) is not None
            and slack(flat.get("scan_en", ["", "INF", "INF"])[column]) is not None]
    text = (f"shift with scan_en free: {len(model)} ports, {compared} slacks compared, worst setup difference "
            f"{worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), worst hold difference "
            f"{worst['hold'][0]:+.2f} ps ({worst['hold'][1]}), {', '.join(scan) or 'scan_en untimed'}, "
            f"tolerance {TOLERANCE} ps")
    return faults, text


def check_spef(options, corner):
    rows = read_rows(Path(options.check) / f"flat_{corner}.tsv")
    counts = rows["annotation"]
    if set(counts) != {"drivers", "open", "loaded", "unknown"}:
        raise Unreadable(f"flat_{corner}.tsv: annotation rows {sorted(counts)}")
    faults = [f"{counts[kind]} {text}" for kind, text in (("loaded", "drivers of loaded nets have no parasitics"),
                                                         ("unknown", "unannotated drivers are not in the netlist"))
              if counts[kind]]
    return faults, (f"every loaded net of the netlist view annotated, {counts['open']} drivers of open nets "
                    f"left out, {rows.get('instances')} instances linked")


# netlists

def instances(path):
    """{name: (master, supplied)} of the module's instances, and its header."""
    lines = Path(path).read_text().splitlines(keepends=True)
    while lines and lines[0].startswith("//"):
        lines.pop(0)
    header, body = "".join(lines).split(";", 1)
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if match[1] not in ("module", "assign"):
            found[match[2].lstrip("\\")] = (match[1], ".VDD(" in match[3] and ".VSS(" in match[3])
    return found, header


def components(def_path):
    text = def_text(def_path)
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return {match[1].replace("\\", ""): match[2] for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M)}


def check_netlists(options):
    placed = components(options.layout)
    plain, plain_header = instances(Path(options.views) / "txpm.v")
    supplied, supplied_header = instances(Path(options.views) / "txpm_pg.v")
    faults = []
    for label, found in (("txpm.v", plain), ("txpm_pg.v", supplied)):
        masters = {name: master for name, (master, _) in found.items()}
        if masters != placed:
            differing = sorted(set(masters.items()) ^ set(placed.items()))
            faults.append(f"{label} differs from the DEF's components in {len(differing)} entries, first {differing[0]}")
    unsupplied = sorted(name for name, (_, connected) in supplied.items() if not connected)
    if unsupplied:
        faults.append(f"{len(unsupplied)} instances of txpm_pg.v miss VDD or VSS, first {unsupplied[0]}")
    if not re.search(r"\bVDD\b", supplied_header) or not re.search(r"\bVSS\b", supplied_header):
        faults.append("txpm_pg.v has no VDD and VSS ports")
    if re.search(r"\bVDD\b|\bVSS\b", plain_header):
        faults.append("txpm.v has supply ports")
    return faults, f"txpm.v and txpm_pg.v hold the DEF's {len(placed)} instances and masters, all supplied in txpm_pg.v"


# SDC

def sdc_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        lines.append(re.sub(r" -library \S+", "", line))
    return lines


def sdc_names(text, ports):
    """Faults of the names in an SDC that are not ports, clocks, library
    cells, pin patterns or reference pins, and the count of names."""
    faults = []
    commands = re.sub(r"\\\n", " ", "\n".join(line for line in text.splitlines() if not line.startswith("#")))
    marked = [number for number, line in enumerate(commands.splitlines(), 1) if "$" in line]
    if marked:
        faults.append(f"{len(marked)} commands hold a '$', first {commands.splitlines()[marked[0] - 1][:80]}")
    count = 0
    strays = {}
    for kind, argument in re.findall(r"\[get_(\w+)\s+(?:-\w+\s+)*(\{[^}]*\}|[^\s\]]+)\]", commands):
        for name in argument.strip("{}").split():
            count += 1
            if kind == "ports":
                pattern = name.replace("[", "[[]")
                good = name in ports or ("*" in name and any(fnmatch.fnmatchcase(port, pattern) for port in ports))
            elif kind == "clocks":
                good = name in CLOCKS
            elif kind == "lib_cells":
                good = re.fullmatch(r"(\*|\w+)/\w+", name) is not None
            elif kind == "pins":
                good = name in REFERENCES or re.fullmatch(r"\*/\w+", name)
            else:
                good = False
            if not good:
                strays[kind, name] = strays.get((kind, name), 0) + 1
    for (kind, name), uses in sorted(strays.items()):
        faults.append(f"get_{kind} names {name} {uses} times, which is no port, clock, library cell, "
                      f"pin pattern or reference pin")
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]", commands):
        if pin not in (f"{clock}_reference/Y", f"{clock}_shift_reference/Y"):
            faults.append(f"a budget of {clock} refers to {pin}")
            break
    return faults, count


def time_budgets(options, mode):
    """The port rows of the view at each corner, timed two at a time."""
    work = Path(options.work)

    def run(corner):
        output = work / f"budget_view_{mode}_{corner}.tsv"
        run_sta(options, {"CHECK_RUN": "budget", "CHECK_CORNER": corner, "CHECK_MACROS": options.macros,
                          "CHECK_NETLIST": str(Path(options.views) / "txpm.v"), "CHECK_TOP": "txpm",
                          "CHECK_SDC": str(Path(options.views) / f"txpm_{mode}.sdc"), "CHECK_SPEF": options.spef,
                          "CHECK_OUTPUT": str(output), **({"CHECK_FREE": "scan_en"} if mode == "shift" else {})},
                output.with_suffix(".log"))
        return read_rows(output)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        return dict(zip(CORNERS, pool.map(run, CORNERS)))


def check_sdc(options, mode):
    view = Path(options.views) / f"txpm_{mode}.sdc"
    check = Path(options.check)
    faults = []
    text = view.read_text()
    if not text.startswith("# Generated by make views"):
        faults.append("no generated header")
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*(source|set|proc|if|foreach)\s", line) or "at_mean_arrival" in line:
            faults.append(f"line {number} is a script: {line[:60]}")
    ports = set(read_lef(Path(options.views) / "txpm.lef")["pins"])
    found, names = sdc_names(text, ports)
    faults += found
    log = (check / f"sdc_{mode}_view.log").read_text()
    if "check_views: constraints" not in log:
        raise Unreadable("the session that reads the view ended early")
    warnings = [line for line in log.split("check_views: constraints", 1)[1].splitlines()
                if re.match(r"(Warning|Error)", line)]
    faults += [f"read alone: {line}" for line in warnings[:5]]
    written, source = sdc_lines(check / f"sdc_{mode}_view.sdc"), sdc_lines(check / f"sdc_{mode}_source.sdc")
    references = text.count("-reference_pin")
    if written != source:
        differing = sum(1 for a, b in zip(written, source) if a != b) + abs(len(written) - len(source))
        faults.append(f"{differing} of {len(source)} constraints differ from those of constraints/txpm_{mode}.sdc")

    # port slacks against the block's own constraints
    worsts = []
    used = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text))
    tolerances = {port: SHIFT_REFERENCE_TOLERANCE for port in re.findall(
        r"-reference_pin \[get_pins \{\w+_shift_reference/Y\}\] \[get_ports \{([^}]*)\}\]", text)}
    for corner, timed in time_budgets(options, mode).items():
        arrivals = timed.get("reference", {})
        for pin in sorted(used):
            if arrivals.get(pin, "none") in ("none", "---"):
                faults.append(f"{corner}: the rising edge of {pin.split('_')[0]} does not reach {pin} "
                              f"in {mode}, so its budgets are void")
        rows = timed["port"]
        own = read_rows(check / f"budget_{mode}_{corner}.tsv")["port"]
        found, compared, worst = compare_ports(own, rows, tolerances, ("constraints", "view"),
                                               Path(options.work) / f"budget_{mode}_{corner}_ports.tsv")
        faults += [f"{corner}: {fault}" for fault in found[:3]]
        if len(found) > 3:
            faults.append(f"{corner}: and {len(found) - 3} more")
        worsts.append(f"{corner} {compared} slacks, worst {worst['setup'][0]:+.2f} ps setup, "
                      f"{worst['hold'][0]:+.2f} ps hold")
    return faults, (f"reads alone with {len(warnings)} warnings, {len(source)} constraints equal to those of "
                    f"constraints/txpm_{mode}.sdc, {names} names none of them made by synthesis, {references} port "
                    f"delays on the reference pins, port slacks against the block's own constraints at "
                    f"{' and '.join(worsts)}, tolerance {BUDGET_TOLERANCE} ps"
                    + (f" ({len(tolerances)} ports on a shift reference ahead of the gates "
                       f"{SHIFT_REFERENCE_TOLERANCE} ps)"
                       if tolerances else ""))


def check_gds(options):
    import klayout.db

    view = Path(options.views) / "txpm.gds"
    digests = [hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (view, options.gds)]
    faults = [] if digests[0] == digests[1] else [f"differs from {options.gds}"]
    layout = klayout.db.Layout()
    layout.read(str(view))
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["txpm"]:
        raise Unreadable(f"top cells {[cell.name for cell in tops]}")
    placed = components(options.layout)
    masters = set(placed.values())
    counts = {}
    for instance in tops[0].each_inst():
        if instance.cell.name in masters:
            counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    wanted = {}
    for master in placed.values():
        wanted[master] = wanted.get(master, 0) + 1
    if counts != wanted:
        differing = sorted(master for master in wanted if counts.get(master) != wanted[master])
        faults.append(f"instances of {len(differing)} masters differ from the DEF's, first {differing[0]}")
    box = tops[0].bbox()
    size = (round(box.width() * layout.dbu * UNITS), round(box.height() * layout.dbu * UNITS))
    die = read_die(options.layout)
    if (box.left, box.bottom) != (0, 0) or size != die:
        faults.append(f"outline {box.to_dtype(layout.dbu)} against the die {die[0] / UNITS} x {die[1] / UNITS} um")
    return faults, (f"equal to {options.gds} (sha256 {digests[0][:16]}), top cell txpm on the die, "
                    f"{sum(counts.values())} cell instances as in the DEF")


def main():
    parser = argparse.ArgumentParser()
    for name in ("views", "check", "work", "gds", "power", "macros", "sdc", "shift-sdc", "spef", "tech", "sta"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    Path(options.work).mkdir(parents=True, exist_ok=True)

    parts = [("lef", lambda: check_lef(Path(options.views) / "txpm.lef", options.layout, options.power, options.tech))]
    parts += [(f"lib {corner}", lambda corner=corner: check_lib(options, corner)) for corner in CORNERS]
    parts += [(f"lib {corner} scan", lambda corner=corner: check_lib_scan(options, corner)) for corner in CORNERS]
    parts += [("netlist", lambda: check_netlists(options))]
    parts += [(f"spef {corner}", lambda corner=corner: check_spef(options, corner)) for corner in CORNERS]
    parts += [(f"sdc {mode}", lambda mode=mode: check_sdc(options, mode)) for mode in MODES]
    parts += [("gds", lambda: check_gds(options))]

    failed = 0
    for label, part in parts:
        try:
            faults, text = part()
        except Exception as error:
            faults, text = [f"cannot check: {error}"], ""
        print(f"check-views: {label} {'FAIL' if faults else 'PASS'} {text}".rstrip())
        for fault in faults[:20]:
            print(f"check-views: {label}: {fault}")
        if len(faults) > 20:
            print(f"check-views: {label}: and {len(faults) - 20} more")
        failed += bool(faults)
    print(f"check-views: {'FAIL' if failed else 'PASS'} {len(parts) - failed} of {len(parts)} views and corners pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
