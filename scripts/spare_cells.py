#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SETTINGS = ("spare_kinds", "spare_counts", "spare_region_delays", "spare_tie")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")

SHARE_LIMITS = (1.5, 3.0)
REACH_LIMIT = 20.0
PAIR_LIMIT = 5.0
REVISION_BITS = 8

SPARE = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")
BANK_TIE = re.compile(r"spare_(\d+)_tie$")
REVISION_CELL = re.compile(r"g_revision\[(\d+)\][./]u_revision[./](?:.*[./])?u_(high|low)$")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COMPONENT_FIELDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "WEIGHT", "REGION", "ROUTEHALO",
                    "PROPERTY", "EEQMASTER", "MASKSHIFT"}
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)$")
CHANGE_COUNT = re.compile(r"eco: (\d+) spares used$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*")
USE = re.compile(r"\+ USE (\w+)")


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


# class, size and pin directions of every macro in the LEFs
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        with handle:
            master, pin, skipping = None, None, False
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] == "MACRO" and master is None:
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.width is None or master.kind is None:
                        raise Unreadable(f"{path}:{number}: {master.name} has no SIZE or CLASS")
                    master = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        master.pins[pin][0] = words[1]
                    elif words[0] == "USE":
                        master.pins[pin][1] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                elif words[0] == "PIN":
                    pin = plain(words[1])
                    master.pins[pin] = [None, "SIGNAL"]
                elif words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    return masters


def lef_paths(platform, extra):
    if extra:
        return extra
    if not platform:
        raise Unreadable("no kit: set PLATFORM_DIR or give --platform")
    return [os.path.join(platform, "lef", name) for name in CELL_LEFS]


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name, self.master, self.x, self.y, self.orient, self.status = name, master, x, y, orient, status


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = set()
        self.special_of = {}
        self.net_of = {}


# each statement of a section, as its first line's number and its text
def statements(handle, first, section, path):
    text, start = None, first
    for number, line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text is not None:
                raise Unreadable(f"{path}:{start}: statement without its ';'")
            return
        if not stripped:
            continue
        if text is None:
            if not stripped.startswith("- "):
                raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}'")
            text, start = stripped, number
        else:
            text += " " + stripped
        if text.endswith(";"):
            yield start, text
            text = None
    raise Unreadable(f"{path}: no END {section}")


def read_components(layout, lines, path):
    for number, text in lines:
        words = text[2:-1].split(" + ")
        head = words[0].split()
        if len(head) != 2:
            raise Unreadable(f"{path}:{number}: cannot read '{text[:80]}'")
        name, master = plain(head[0]), head[1]
        x = y = orient = status = None
        for field in words[1:]:
            field = field.strip()
            keyword = field.split()[0] if field else ""
            if keyword not in COMPONENT_FIELDS:
                raise Unreadable(f"{path}:{number}: cannot read '+ {field[:60]}' of {name}")
            if keyword in ("PLACED", "FIXED", "COVER"):
                match = PLACEMENT.match(field)
                if not match or match.group(4) not in ORIENTATIONS:
                    raise Unreadable(f"{path}:{number}: cannot read the placement of {name}")
                status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            elif keyword == "UNPLACED":
                status = "UNPLACED"
        layout.components[name] = Component(name, master, x, y, orient, status)


def read_pins(layout, lines, path):
    for number, text in lines:
        name = plain(text[2:].split()[0])
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        if not direction:
            raise Unreadable(f"{path}:{number}: pin {name} has no direction")
        layout.pins[name] = direction.group(1)


# a net's connections stand ahead of its first '+', and the routing that
# follows is passed over, since the check needs only where each net connects
def read_nets(handle, section, path):
    head = start = None
    use, open_head = "SIGNAL", False
    for number, line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if head is not None:
                raise Unreadable(f"{path}:{start}: net without its ';'")
            return
        if not stripped:
            continue
        if stripped.startswith("- "):
            if head is not None:
                raise Unreadable(f"{path}:{start}: net without its ';'")
            start, use, open_head = number, "SIGNAL", True
            head = ""
            part = stripped[2:]
        elif head is None:
            raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}'")
        elif stripped.startswith("(") and open_head:
            part = stripped
        elif stripped.startswith(("+ ", "NEW ", "(")):
            part = None
            open_head = False
        else:
            raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}'")
        if part is not None:
            connections, plus, rest = part.partition(" + ")
            head += " " + connections.rstrip(";")
            open_head = not plus and not stripped.endswith(";")
            stripped = plus + rest
        found = USE.search(stripped)
        if found:
            use = found.group(1)
        if line.rstrip().endswith(";"):
            words = head.split(None, 1)
            if not words:
                raise Unreadable(f"{path}:{start}: net without a name")
            pairs = words[1] if len(words) > 1 else ""
            if not CONNECTIONS.fullmatch(pairs):
                raise Unreadable(f"{path}:{start}: cannot read the connections of {plain(words[0])}")
            yield plain(words[0]), [(plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(pairs)], use
            head = None
    raise Unreadable(f"{path}: no END {section}")


def read_def(path):
    layout = Layout(path)
    counts, found = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                if len(words) != 3 or not words[1].isdigit():
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                counts[section] = int(words[1])
                if section == "COMPONENTS":
                    read_components(layout, statements(lines, number, section, path), path)
                    found[section] = len(layout.components)
                elif section == "PINS":
                    read_pins(layout, statements(lines, number, section, path), path)
                    found[section] = len(layout.pins)
                else:
                    found[section] = 0
                    for name, connections, use in read_nets(lines, section, path):
                        found[section] += 1
                        if section == "SPECIALNETS" or use in ("POWER", "GROUND"):
                            layout.special_nets.add(name)
                            layout.special_of.update((connection, name) for connection in connections)
                        if section == "NETS":
                            layout.nets[name] = connections
                            for connection in connections:
                                layout.net_of[connection] = name
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in counts:
            raise Unreadable(f"{path} has no {section} section")
        if counts[section] != found[section]:
            raise Unreadable(f"{path}: {section} announces {counts[section]} and holds {found[section]}")
    if not layout.units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    return layout


def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    values = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+flow\((spare_\w+)\)[ \t]+", text, re.M):
        position = match.end()
        if text[position] == "{":
            depth, end = 0, position
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f"{path}: flow({match.group(1)}) has no closing brace")
            values[match.group(1)] = text[position + 1:end].split()
        else:
            values[match.group(1)] = [text[position:].split(None, 1)[0]]
    mentioned = set(re.findall(r"flow\((spare_\w+)\)", text))
    if mentioned - set(values):
        raise Unreadable(f"{path}: cannot read flow({sorted(mentioned - set(values))[0]}), which is not a plain set")
    return values


class Plan:
    def __init__(self, kinds, region_delays, tie, source):
        self.kinds = kinds
        self.region_delays = region_delays
        self.tie = tie
        self.source = source
        self.masters = {kind: master for kind, master, _ in kinds}
        self.counts = {kind: count for kind, _, count in kinds}


def spare_plan(settings_path):
    values = read_settings(settings_path)
    missing = ", ".join(f"flow({name})" for name in SETTINGS if name not in values)
    if missing:
        raise Unreadable(f"{settings_path} does not set {missing}")
    tie = values["spare_tie"][0]
    kinds, counts = values["spare_kinds"], values["spare_counts"]
    if len(kinds) % 2 or len(counts) % 2 or len(values["spare_region_delays"]) != 1:
        raise Unreadable(f"{settings_path}: the spare settings are not kind and value pairs")
    masters = dict(zip(kinds[::2], kinds[1::2]))
    try:
        numbers = {kind: int(count) for kind, count in zip(counts[::2], counts[1::2])}
        region = int(values["spare_region_delays"][0])
    except ValueError as error:
        raise Unreadable(f"{settings_path}: {error}")
    if set(masters) != set(numbers) or len(masters) * 2 != len(kinds):
        raise Unreadable(f"{settings_path}: flow(spare_kinds) and flow(spare_counts) name different kinds")
    if "delay" not in masters:
        raise Unreadable(f"{settings_path}: flow(spare_kinds) has no delay kind")
    return Plan([(kind, masters[kind], numbers[kind]) for kind in kinds[::2]], region, tie,
                os.path.relpath(settings_path, ROOT))


def read_layout(def_path, platform, lefs):
    masters = read_lefs(lef_paths(platform, lefs))
    layout = read_def(def_path)
    missing = sorted({component.master for component in layout.components.values()} - set(masters))
    blocks = [os.path.join(platform, "lef", f"{name}.lef") for name in missing] if platform and not lefs else []
    if missing and all(os.path.isfile(path) for path in blocks):
        masters.update(read_lefs(blocks))
        missing = sorted({component.master for component in layout.components.values()} - set(masters))
    if missing:
        raise Unreadable(f"no LEF for {', '.join(missing[:5])}")
    return masters, layout


def centre(component, master, units):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def category(master):
    if master.kind.startswith("BLOCK"):
        return "macro"
    if master.kind == "CORE WELLTAP":
        return "tap"
    if master.kind == "CORE SPACER":
        return "fill"
    return "cell"


def role(name):
    match = re.match(r"g_lane\[(\d+)\][./]u_lane[./]u_([a-z]+)", name)
    if match:
        return f"{match.group(2)}{match.group(1)}"
    match = re.match(r"u_([a-z]+)[./]", name)
    return match.group(1) if match else name


# gaps between macros that stand beside each other in a row
class Regions:
    def __init__(self, layout, masters):
        units = layout.units
        boxes = []
        for component in layout.components.values():
            master = masters[component.master]
            if category(master) != "macro":
                continue
            if component.x is None:
                raise Unreadable(f"macro {component.name} is not placed")
            cx, cy = centre(component, master, units)
            width, height = 2 * (cx - component.x / units), 2 * (cy - component.y / units)
            boxes.append((component.x / units, component.y / units, component.x / units + width,
                          component.y / units + height, role(component.name)))
        self.gaps = []
        for left in boxes:
            for right in boxes:
                low, high = max(left[1], right[1]), min(left[3], right[3])
                if right[0] < left[2] or high <= low:
                    continue
                between = [other for other in boxes if other is not left and other is not right
                           and other[0] >= left[2] and other[2] <= right[0] and other[1] < high and other[3] > low]
                if not between:
                    self.gaps.append((left[2], low, right[0], high, f"{left[4]}-{right[4]}"))
        self.gaps.sort(key=lambda gap: (gap[1], gap[0]))
        self.names = [gap[4] for gap in self.gaps] + ["open core"]

    def of(self, x, y):
        labels = numpy.full(len(x), len(self.gaps), dtype=int)
        for index, (x0, y0, x1, y1, _) in enumerate(self.gaps):
            labels[(x > x0) & (x < x1) & (y >= y0) & (y <= y1)] = index
        return labels


# Manhattan distance from each point to its nearest target, a block of
# points at a time to bound the memory
def nearest(points, targets, chunk=8192):
    best = numpy.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        distance = numpy.abs(block[:, None, 0] - targets[None, :, 0]) + \
            numpy.abs(block[:, None, 1] - targets[None, :, 1])
        best[start:start + chunk] = distance.min(axis=1)
    return best


class Banks:
    def __init__(self, layout, masters, plan, used=()):
        self.plan = plan
        self.used = set(used)
        self.members = collections.defaultdict(lambda: collections.defaultdict(list))
        self.ties = {}
        self.strays = []
        for component in layout.components.values():
            if not component.name.startswith("spare_"):
                continue
            tie = BANK_TIE.match(component.name)
            match = SPARE.match(component.name)
            if tie:
                self.ties[int(tie.group(1))] = component
            elif match and match.group(2) in plan.masters:
                self.members[int(match.group(1))][match.group(2)].append((int(match.group(3)), component))
            else:
                self.strays.append(component)
        numbers = set(self.members) | set(self.ties)
        self.count = max(numbers) + 1 if numbers else 0
        self.spares = [component for bank in self.members.values() for cells in bank.values() for _, component in cells]
        self.cells = self.spares + list(self.ties.values()) + self.strays

    def of_kind(self, kind):
        return [component for members in self.members.values() for _, component in members[kind]]

    def free_of_kind(self, kind):
        return [component for component in self.of_kind(kind) if component.name not in self.used]

    def delays(self, bank):
        return len(self.members.get(bank, {}).get("delay", []))

    # lower-left and upper-right corner of a bank's cells, in um
    def box(self, bank, masters, units):
        cells = [component for group in self.members[bank].values() for _, component in group]
        if bank in self.ties:
            cells.append(self.ties[bank])
        corners = []
        for component in cells:
            if component.x is None:
                continue
            cx, cy = centre(component, masters[component.master], units)
            x, y = component.x / units, component.y / units
            corners.append((x, y, 2 * cx - x, 2 * cy - y))
        if not corners:
            return None
        return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[2] for c in corners),
                max(c[3] for c in corners))


def read_revision(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    match = re.search(r"\bREVISION\s*=\s*(\d*)'([hdbo])([0-9a-fA-F_]+)\s*;", text)
    if not match:
        raise Unreadable(f"{path} sets no REVISION")
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)]
    return int(match.group(3).replace("_", ""), base)


def read_chains(path):
    flops = set()
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 3 or words[1] not in ("flop", "lockup") or not words[0].isdigit():
                raise Unreadable(f"{path}:{number}: unreadable line")
            flops.add(plain(words[2]))
    return flops


Use = collections.namedtuple("Use", "kind bank change pins")


# spares that a change in metal connects, from the change table of its log:
# rows of change, cell, kind, distance, pins cut and pins joined, split by
# '|', with the count of spares used after them
def read_changes(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    used, header, announced = {}, None, None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            count = CHANGE_COUNT.match(text)
            if count:
                announced = int(count.group(1))
            if not text.startswith("eco: ") or " | " not in text:
                continue
            fields = [field.strip() for field in text[5:].split(" | ")]
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: cannot read the change table row '{text[:80]}'")
            if header is None:
                if fields[:3] != ["change", "cell", "kind"]:
                    raise Unreadable(f"{path}:{number}: a change table row stands ahead of the table's header")
                header = number
                continue
            change, cell, kind, _, _, joined = fields
            cell = plain(cell)
            match = SPARE.match(cell)
            if not match:
                continue
            if match.group(2) != kind:
                raise Unreadable(f"{path}:{number}: {cell} is listed as a {kind}")
            if cell in used:
                raise Unreadable(f"{path}:{number}: {cell} is used by two changes")
            pins = {}
            for pair in joined.split():
                pin, colon, net = pair.partition(":")
                if not (pin and colon and net):
                    raise Unreadable(f"{path}:{number}: cannot read the joined pin '{pair}' of {cell}")
                pins[pin] = plain(net)
            used[cell] = Use(kind, int(match.group(1)), change, pins)
    if header is None:
        raise Unreadable(f"{path} holds no change table")
    if announced is None:
        raise Unreadable(f"{path} does not give the number of spares used")
    if announced != len(used):
        raise Unreadable(f"{path} announces {plural(announced, 'spare')} used, its change table holds {len(used)}")
    return used


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


class Check:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    def pins(self, component, direction):
        master = self.masters[component.master]
        return [pin for pin, (way, use) in master.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]

    def output_net(self, component):
        outputs = self.pins(component, "OUTPUT")
        return self.layout.net_of.get((component.name, outputs[0])) if outputs else None

    def drivers(self, net):
        found = []
        for inst, pin in self.layout.nets[net]:
            if inst == "PIN":
                if pin not in self.layout.pins:
                    raise Unreadable(f"net {net} names port {pin}, which is no pin of the DEF")
                if self.layout.pins[pin] in ("INPUT", "INOUT"):
                    found.append((inst, pin))
                continue
            component = self.layout.components.get(inst)
            if component is None:
                raise Unreadable(f"net {net} names {inst}, which is no component")
            way = self.masters[component.master].pins.get(pin, [None])[0]
            if way is None:
                raise Unreadable(f"net {net} names pin {pin} of {inst}, which {component.master} lacks")
            if way in ("OUTPUT", "INOUT"):
                found.append((inst, pin))
        return found

    def describe(self, driver):
        inst, pin = driver
        if inst == "PIN":
            return f"port {pin}"
        return f"{inst} ({self.layout.components[inst].master})"

    def is_tie(self, driver):
        inst = driver[0]
        return inst != "PIN" and self.masters[self.layout.components[inst].master].kind in TIE_CLASSES


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers, *rows]) for column in range(len(headers))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [headers, *rows]]
    return "\n".join("  " + line for line in lines)


def check_banks(check, banks):
    plan = banks.plan
    for component in banks.strays:
        check.fault(f"{component.name} is named as a spare but belongs to no bank or kind")
    for bank in range(banks.count):
        if bank not in banks.members:
            check.fault(f"bank {bank} has none of its spares" if bank in banks.ties else
                        f"bank {bank} has none of its cells")
            continue
        short = []
        for kind, _, count in plan.kinds:
            numbers = sorted(number for number, _ in banks.members[bank][kind])
            wanted = [count, plan.region_delays] if kind == "delay" else [count]
            if numbers not in [list(range(want)) for want in wanted]:
                short.append(f"{kind} {' '.join(map(str, numbers)) or 'none'}")
        if short:
            check.fault(f"bank {bank} is incomplete: {', '.join(short)}")
        if bank not in banks.ties:
            check.fault(f"bank {bank} has no input tie spare_{bank}_tie")

    for bank, members in banks.members.items():
        for kind, cells in members.items():
            for _, component in cells:
                if component.master != plan.masters[kind]:
                    check.fault(f"{component.name} is a {component.master}, not a {plan.masters[kind]}")
    for component in banks.ties.values():
        if component.master != plan.tie:
            check.fault(f"{component.name} is a {component.master}, not a {plan.tie}")
    loose = [component.name for component in banks.spares + list(banks.ties.values()) if component.status != "FIXED"]
    if loose:
        check.fault(f"{plural(len(loose), 'spare cell')} not FIXED, first {loose[0]}")


def check_connections(check, banks, chained, used):
    layout = check.layout
    inputs = 0
    for bank, members in sorted(banks.members.items()):
        tie = banks.ties.get(bank)
        tie_net = check.output_net(tie) if tie else None
        if tie and tie_net is None:
            check.fault(f"{tie.name} drives no net")
        elif tie and tie_net != f"spare_{bank}_low":
            check.fault(f"{tie.name} drives {tie_net}, not spare_{bank}_low")
        for kind, cells in members.items():
            for _, component in cells:
                joined = used[component.name].pins if component.name in used else {}
                for pin in check.pins(component, "INPUT"):
                    inputs += 1
                    if pin in joined:
                        continue
                    net = layout.net_of.get((component.name, pin))
                    supply = layout.special_of.get((component.name, pin), layout.special_of.get(("*", pin)))
                    place = f"{component.name} {pin}"
                    if supply or net in layout.special_nets:
                        check.fault(f"{place} is on the supply net {supply or net}")
                        continue
                    if net is None:
                        check.fault(f"{place} is unconnected")
                        continue
                    drivers = check.drivers(net)
                    if len(drivers) != 1 or not check.is_tie(drivers[0]):
                        named = ", ".join(check.describe(driver) for driver in drivers) or "nothing"
                        check.fault(f"{place} is on {net}, driven by {named}, not by a tie cell")
                    elif tie_net is not None and net != tie_net:
                        check.fault(f"{place} is on {net}, not on its bank's tie net {tie_net}")
                for pin in check.pins(component, "OUTPUT"):
                    if component.name in used:
                        continue
                    net = layout.net_of.get((component.name, pin))
                    if net is not None and len(layout.nets[net]) > 1:
                        others = [f"{inst} {other}" for inst, other in layout.nets[net] if inst != component.name]
                        check.fault(f"{component.name} {pin} drives {net} with {plural(len(others), 'more pin')}, "
                                    f"first {others[0]}")
                if kind == "flop" and component.name in chained:
                    check.fault(f"{component.name} is on a scan chain")
    return inputs


# each spare of the change table stands on the nets that the table joins it
# to and drives a load
def check_used(check, used):
    layout = check.layout
    rows = []
    for name, use in sorted(used.items(), key=lambda item: (item[1].kind, item[1].bank, item[0])):
        component = layout.components.get(name)
        if component is None:
            check.fault(f"{name}, which the change table uses, is not in the layout")
            continue
        pins = check.masters[component.master].pins
        for pin, net in sorted(use.pins.items()):
            found = layout.net_of.get((name, pin))
            if pin not in pins:
                check.fault(f"{name} has no pin {pin}, which the change table joins to {net}")
            elif found != net:
                check.fault(f"{name} {pin} is on {found or 'no net'}, the change table joins it to {net}")
        output, loads = "-", 0
        for pin in check.pins(component, "OUTPUT"):
            output = layout.net_of.get((name, pin)) or "-"
            loads = len(layout.nets[output]) - 1 if output != "-" else 0
            if loads < 1:
                check.fault(f"{name} is used by the change table, but its {pin} drives no load")
        rows.append((name, use.kind, use.bank, output, loads, use.change))
    return rows


def report_used(banks, used, rows, source):
    if not source:
        print("  used: none, since no change table was given")
        return
    print(f"  used: {plural(len(used), 'spare')} connected by the change table of {source}")
    kinds = collections.defaultdict(list)
    for use in used.values():
        kinds[use.kind].append(use.bank)
    print(table(("kind", "used", "free", "banks"),
                [(kind, len(kinds[kind]), len(banks.free_of_kind(kind)), " ".join(map(str, sorted(kinds[kind]))))
                 for kind, _, _ in banks.plan.kinds if kind in kinds]))
    if rows:
        print(table(("spare", "kind", "bank", "drives", "loads", "change"), rows))


def check_revision(check, expected):
    layout, masters = check.layout, check.masters
    units = layout.units
    pairs = collections.defaultdict(lambda: collections.defaultdict(list))
    for component in layout.components.values():
        if "g_revision[" not in component.name:
            continue
        match = REVISION_CELL.search(component.name)
        if not match:
            check.fault(f"{component.name} stands in the revision field but is no tie of a pair")
            continue
        pairs[int(match.group(1))][match.group(2)].append(component)
    value, lines = 0, []
    for bit in range(REVISION_BITS):
        cells = pairs.pop(bit, {})
        if sorted(cells) != ["high", "low"] or any(len(group) != 1 for group in cells.values()):
            found = sum(len(group) for group in cells.values())
            check.fault(f"revision bit {bit} has {plural(found, 'tie cell')}, not a pair")
            continue
        high, low = cells["high"][0], cells["low"][0]
        if masters[high.master].kind != "CORE TIEHIGH" or masters[low.master].kind != "CORE TIELOW":
            check.fault(f"revision bit {bit}: {high.master} and {low.master} are not a high and a low tie")
            continue
        nets = {component.name: check.output_net(component) for component in (high, low)}
        loads = {name: len(layout.nets[net]) - 1 if net else 0 for name, net in nets.items()}
        driving = [component for component in (high, low) if loads[component.name] > 0]
        if len(driving) != 1:
            check.fault(f"revision bit {bit}: {len(driving)} of its two tie cells have loads")
            continue
        driver = driving[0]
        partner = low if driver is high else high
        net = nets[driver.name]
        others = [found for found in check.drivers(net) if found[0] != driver.name]
        if others:
            check.fault(f"revision bit {bit}: {net} has another driver, {check.describe(others[0])}")
        if None in (driver.x, partner.x):
            check.fault(f"revision bit {bit}: a tie cell is not placed")
            continue
        x0, y0 = centre(driver, masters[driver.master], units)
        x1, y1 = centre(partner, masters[partner.master], units)
        distance = abs(x0 - x1) + abs(y0 - y1)
        if distance > PAIR_LIMIT:
            check.fault(f"revision bit {bit}: {driver.name} and {partner.name} stand {distance:.2f} um apart, "
                        f"over {PAIR_LIMIT:g} um")
        value |= (driver is high) << bit
        lines.append(f"    bit {bit}: {int(driver is high)} from {driver.name} ({driver.master}, "
                     f"{plural(loads[driver.name], 'load')}), {partner.name} open, {distance:.2f} um apart")
    for bit in sorted(pairs):
        check.fault(f"revision bit {bit} lies outside the {REVISION_BITS}-bit field")
    if value != expected:
        check.fault(f"the tie cells read revision 0x{value:02x}, the RTL sets 0x{expected:02x}")
    return value, lines


# spare area by kind, the input ties last
def spare_areas(banks, masters):
    plan = banks.plan
    rows = []
    for kind, master, count in plan.kinds + [("tie", plan.tie, 1)]:
        cells = banks.of_kind(kind) if kind != "tie" else list(banks.ties.values())
        shown = f"{count} or {plan.region_delays}" if kind == "delay" else str(count)
        rows.append((kind, master, shown, len(cells), sum(masters[component.master].area for component in cells)))
    return rows


# area of every standard cell, and those that the spares must reach
def standard_cells(layout, masters, banks):
    spare_names = {component.name for component in banks.cells}
    area, others = 0.0, []
    for component in layout.components.values():
        master = masters[component.master]
        if category(master) != "cell":
            continue
        area += master.area
        if component.name not in spare_names:
            others.append(component)
    return area, others


# distance from every other standard cell to the nearest spare of each kind
def reach(layout, masters, banks, others, free=True):
    units = layout.units
    unplaced = [component.name for component in others + banks.cells if component.x is None]
    if unplaced:
        raise Unreadable(f"{plural(len(unplaced), 'standard cell')} not placed, first {unplaced[0]}")
    points = numpy.array([centre(component, masters[component.master], units) for component in others])
    regions = Regions(layout, masters)
    labels = regions.of(points[:, 0], points[:, 1])
    distances = {}
    for kind, _, _ in banks.plan.kinds:
        cells = banks.free_of_kind(kind) if free else banks.of_kind(kind)
        if cells:
            targets = numpy.array([centre(component, masters[component.master], units) for component in cells])
            distances[kind] = nearest(points, targets)
    return points, regions, labels, distances


def report_area(check, banks):
    plan = banks.plan
    rows = spare_areas(banks, check.masters)
    spare_area = sum(row[4] for row in rows)
    print(table(("kind", "master", "per bank", "cells", "area um2"),
                [row[:4] + (f"{row[4]:.2f}",) for row in rows] +
                [("total", "", "", sum(row[3] for row in rows), f"{spare_area:.2f}")]))
    wide = sum(1 for bank in banks.members if banks.delays(bank) == plan.region_delays)
    present = len(set(banks.members) | set(banks.ties))
    numbers = f"numbered 0 to {banks.count - 1}" if banks.count else "none"
    print(f"  banks: {present}, {numbers}, {wide} with {plan.region_delays} delay cells")

    cell_area, others = standard_cells(check.layout, check.masters, banks)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"  area: spares {spare_area:.2f} um2 of {cell_area:.2f} um2 of standard cells, {share:.2f}% "
          f"(limits {SHARE_LIMITS[0]:.1f}% to {SHARE_LIMITS[1]:.1f}%), {cell_area - spare_area:.2f} um2 without them")
    if not SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1]:
        check.fault(f"spares take {share:.2f}% of the standard-cell area, outside {SHARE_LIMITS[0]:.1f}% to "
                    f"{SHARE_LIMITS[1]:.1f}%")
    return share, others


# the banks as placed must put every cell within the reach of each kind; once
# a change has used spares, the reach of the free ones is reported by region,
# because a used spare is no fault of the banks
def check_reach(check, banks, others):
    points, regions, labels, distances = reach(check.layout, check.masters, banks, others, free=False)
    for kind, _, _ in banks.plan.kinds:
        if kind not in distances:
            check.fault(f"no spare {kind} in the layout")
            continue
        distance = distances[kind]
        far = int(distance.argmax())
        if distance[far] > REACH_LIMIT:
            check.fault(f"reach: {others[far].name} at ({points[far][0]:.1f}, {points[far][1]:.1f}) is "
                        f"{distance[far]:.1f} um from the nearest spare {kind}, over {REACH_LIMIT:g} um")
    print(f"  reach: worst Manhattan distance in um from a standard cell to the nearest spare of each kind "
          f"(at most {REACH_LIMIT:g})")
    print(reach_table(regions, labels, distances, others))
    kind = max(distances, key=lambda name: distances[name].max()) if distances else None
    worst = float(distances[kind].max()) if kind else 0.0

    if banks.used:
        _, _, _, left = reach(check.layout, check.masters, banks, others)
        print(f"  reach left: the same over the free spares alone, after {plural(len(banks.used), 'spare')} used")
        print(reach_table(regions, labels, left, others))
        for name, distance in left.items():
            if distance.max() > REACH_LIMIT:
                far = int(distance.argmax())
                print(f"  reach left: {others[far].name} is {distance[far]:.1f} um from the nearest free spare "
                      f"{name}, over {REACH_LIMIT:g} um")
        for kind, _, _ in banks.plan.kinds:
            if kind not in left:
                print(f"  reach left: no free spare {kind}")
    return kind, worst


def reach_table(regions, labels, distances, others):
    rows = []
    for index, name in enumerate(regions.names):
        inside = labels == index
        count = int(inside.sum())
        rows.append([name, count] + [f"{distance[inside].max():.1f}" if count else "-"
                                     for distance in distances.values()])
    rows.append(["all", len(others)] + [f"{distance.max():.1f}" for distance in distances.values()])
    return table(["region", "cells"] + list(distances), rows)


def main():
    parser = argparse.ArgumentParser(description="spare-cell banks and the revision field of a layout")
    parser.add_argument("layout", nargs="?", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"),
                                                                  "6_final.def"))
    parser.add_argument("--chains", help="the flow's record of the scan chains")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--lef", action="append", default=[], help="a LEF to read instead of the kit's")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "txpm_report_apb.sv"))
    parser.add_argument("--used", help="the log of a change in metal, whose change table names the spares it connects")
    args = parser.parse_args()

    try:
        plan = spare_plan(args.settings)
        expected = read_revision(args.rtl)
        chained = read_chains(args.chains) if args.chains else None
        used = read_changes(args.used) if args.used else {}
        masters, layout = read_layout(args.layout, args.platform, args.lef)
        print(f"spare-cells: {args.layout}, kinds from {plan.source}")
        check = Check(layout, masters)
        banks = Banks(layout, masters, plan, used)

        share, others = report_area(check, banks)
        check_banks(check, banks)
        reach_kind, reach = check_reach(check, banks, others)

        rows = check_used(check, used)
        report_used(banks, used, rows, args.used)
        inputs = check_connections(check, banks, chained or set(), used)
        record = f"{os.path.basename(args.chains)} ({plural(len(chained), 'cell')})" if chained is not None \
            else "no chain record"
        print(f"  connection: {plural(len(banks.spares), 'spare')} with {plural(inputs, 'input')}, "
              f"the flops checked against {record}")

        value, lines = check_revision(check, expected)
        print(f"  revision: 0x{value:02x} read from the tie cells, 0x{expected:02x} in the RTL")
        for line in lines:
            print(line)
    except Unreadable as error:
        print(f"spare-cells: FAIL cannot run: {error}")
        return 1

    for text in check.faults:
        print(f"spare-cells: FAIL {text}")
    if check.faults:
        print(f"spare-cells: FAIL {plural(len(check.faults), 'fault')}, {plural(banks.count, 'bank')}")
        return 1
    print(f"spare-cells: PASS {plural(banks.count, 'bank')}, {share:.2f}% of the standard-cell area, worst reach "
          f"{reach:.1f} um ({reach_kind}), {plural(len(used), 'spare')} used, revision 0x{value:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
