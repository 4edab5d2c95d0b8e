#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time

LANES = 4
ROWS = (("south", (0, 1)), ("north", (2, 3)))
FANOUT_LIMIT = 16

# units of a lane, by the first name under g_lane[k].u_lane
UNITS = (
    # unit         contents
    ("input",      "input register and peak path",
                   ("in_sample", "u_peak")),
    ("target",     "log, target gain and look-ahead minimum, with the restart marks that travel beside them",
                   ("u_log_peak", "u_target", "u_lookahead_min", "lookahead_stage", "restart_mark")),
    ("smoother",   "smoother",
                   ("u_smoother",)),
    ("histogram",  "histogram pipeline (without its memory)",
                   ("u_log_power", "u_hist")),
    ("delay",      "delay line's write and read registers (without its memory)",
                   ("u_delay",)),
    ("output",     "gain multiply and output",
                   ("u_antilog", "u_gain", "multiplier_i", "multiplier_q", "multiplier_amplitude",
                    "multiplier_valid", "product_valid", "result_valid", "out_data")),
    ("other",      "alarms, block sums, clock gate, enables and applied configuration",
                   ("u_alarm", "u_blocksum", "u_gate", "enable", "enable_pending", "restart_pending", "limit",
                    "scale", "attack", "release_shift", "lookahead", "op_thresh", "gain_thresh", "op_hold",
                    "gain_hold", "win_len")),
)
UNIT_NAMES = tuple(unit for unit, _, _ in UNITS)
UNIT_OF = {head: unit for unit, _, heads in UNITS for head in heads}
OUTSIDE = ("mean", "report", "top")

MEMORIES = {"fakeregfile_128x64": "histogram", "fakeregfile_64x64": "delay", "fakeram_256x64": "mean"}
MEMORY_UNITS = {"u_hist": "histogram", "u_delay": "delay"}
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")

LANE_NAME = re.compile(r"g_lane\[(\d+)\][./]u_lane[./](\w+)(.*)$")
RAM_PART = re.compile(r"[./]u_ram([./]|$)")
RESET_DRIVER = re.compile(r"u_\w+_reset[./]reset_q\$")
SKIPPED_NETS = re.compile(r"(clk|pclk|rst_n|presetn|scan_en\w*|clknet_\w+|VDD|VSS)$")
# scan inputs follow the chain order, not the logic, so they carry no label
SKIPPED_PINS = ("SI", "SE")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "WEIGHT", "REGION", "ROUTEHALO",
                      "PROPERTY", "EEQMASTER", "MASKSHIFT", "GENERATE", "FOREIGN"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*")
USE = re.compile(r"\+\s+USE\s+(\w+)")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "INPUT" and pin.use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "OUTPUT"]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


def lef_numbers(words, count, where):
    try:
        return [float(word) for word in words[:count]]
    except ValueError:
        raise Unreadable(f"{where}: cannot read '{' '.join(words)}'")


# sizes, classes and pins of every macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        with handle:
            master = pin = None
            skipping = in_port = in_obs = False
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                where = f"{path}:{number}"
                if not words or words[0].startswith("#"):
                    continue
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif master is None:
                    if words[0] == "MACRO":
                        master = masters[words[1]] = Master(words[1])
                elif in_obs:
                    in_obs = words != ["END"]
                elif pin is not None:
                    if in_port:
                        if words == ["END"]:
                            in_port = False
                        elif words[0] == "RECT":
                            values = words[1:]
                            if values[:1] == ["MASK"]:
                                values = values[2:]
                            x0, y0, x1, y1 = lef_numbers(values, 4, where)
                            pin.rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        elif words[0] == "POLYGON":
                            values = [word for word in words[1:] if word != ";"]
                            if values[:1] == ["MASK"]:
                                values = values[2:]
                            points = lef_numbers(values, len(values), where)
                            if len(points) < 6 or len(points) % 2:
                                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
                            xs, ys = points[::2], points[1::2]
                            pin.rects.append((min(xs), min(ys), max(xs), max(ys)))
                    elif words[0] == "DIRECTION":
                        pin.direction = words[1]
                    elif words[0] == "USE":
                        pin.use = words[1]
                    elif words[0] == "PORT":
                        in_port = True
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin.name:
                        pin = None
                elif words[0] == "PIN":
                    pin = master.pins[words[1]] = Pin(words[1])
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{where}: cannot read '{line.strip()}'")
                    master.width, master.height = lef_numbers([words[1], words[3]], 2, where)
                elif words[0] == "ORIGIN":
                    master.origin = tuple(lef_numbers(words[1:], 2, where))
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.width is None or master.kind is None:
                        raise Unreadable(f"{where}: {master.name} has no SIZE or CLASS")
                    master = None
            if master is not None:
                raise Unreadable(f"{path}: {master.name} has no END")
    return masters


class Instance:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.instances = {}
        self.nets = []


def read_components(layout, lines, path, count):
    text = start = None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END COMPONENTS"):
            if text is not None:
                raise Unreadable(f"{path}:{start}: component without its ';'")
            if len(layout.instances) != count:
                raise Unreadable(f"{path}: COMPONENTS announces {count} and holds {len(layout.instances)}")
            return
        if text is None:
            if not stripped.startswith("- "):
                raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}'")
            text, start = stripped, number
        else:
            text += " " + stripped
        if not text.endswith(";"):
            continue
        words = text[:-1].split()
        if len(words) < 3:
            raise Unreadable(f"{path}:{start}: cannot read '{text[:80]}'")
        name, master = plain(words[1]), words[2]
        x = y = orient = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words) or words[index + 1] not in COMPONENT_KEYWORDS:
                raise Unreadable(f"{path}:{start}: cannot read '{' '.join(words[index:index + 3])}' of {name}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = words[index:index + 5]
                if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise Unreadable(f"{path}:{start}: cannot read the placement of {name}")
                try:
                    x, y = int(place[1]), int(place[2])
                except ValueError:
                    raise Unreadable(f"{path}:{start}: cannot read the placement of {name}")
                orient = place[4]
                index += 5
            while index < len(words) and words[index] != "+":
                index += 1
        layout.instances[name] = Instance(name, master, x, y, orient)
        text = None
    raise Unreadable(f"{path}: no END COMPONENTS")


# the connections of a net come before its first '+', so the routing after
# it is passed over
def read_nets(layout, lines, path, count):
    head = start = None
    use, open_head = "SIGNAL", False
    found = 0
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END NETS"):
            if head is not None:
                raise Unreadable(f"{path}:{start}: net without its ';'")
            if found != count:
                raise Unreadable(f"{path}: NETS announces {count} and holds {found}")
            return
        if stripped.startswith("- "):
            if head is not None:
                raise Unreadable(f"{path}:{start}: net without its ';'")
            head, start, use, open_head = "", number, "SIGNAL", True
            part = stripped[2:]
        elif head is None:
            raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}'")
        elif open_head and stripped.startswith("("):
            part = stripped
        elif stripped.startswith(("+", "NEW ", "(")):
            part = None
            open_head = False
        else:
            raise Unreadable(f"{path}:{number}: cannot read '{stripped[:80]}'")
        rest = stripped
        if part is not None:
            connections, plus, rest = part.partition("+")
            head += " " + connections.rstrip().rstrip(";")
            open_head = not plus and not stripped.endswith(";")
            rest = plus + rest
        if "USE" in rest:
            match = USE.search(rest)
            if match:
                use = match.group(1)
        if stripped.endswith(";"):
            words = head.split(None, 1)
            if not words:
                raise Unreadable(f"{path}:{start}: net without a name")
            pairs = words[1] if len(words) > 1 else ""
            if not CONNECTIONS.fullmatch(pairs):
                raise Unreadable(f"{path}:{start}: cannot read the connections of {plain(words[0])}")
            layout.nets.append((plain(words[0]), use,
                                [(plain(instance), plain(pin)) for instance, pin in CONNECTION.findall(pairs)]))
            found += 1
            head = None
    raise Unreadable(f"{path}: no END NETS")


def skip_section(lines, section, path):
    for _, line in lines:
        if line.lstrip().startswith("END " + section):
            return
    raise Unreadable(f"{path}: no END {section}")


def read_def(path):
    layout = Layout(path)
    seen = set()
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
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                seen.add(words[0])
                reader = read_components if words[0] == "COMPONENTS" else read_nets
                reader(layout, lines, path, int(words[1]))
            elif words[0] in ("PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "FILLS",
                              "NONDEFAULTRULES", "PINPROPERTIES", "SCANCHAINS", "STYLES", "SLOTS"):
                skip_section(lines, words[0], path)
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise Unreadable(f"{path} has no {section} section")
    if not layout.units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    return layout


# a point of a master, in um from its origin, placed with the DEF's orientation
def transform(orient, width, height, x, y):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FE": (height - y, width - x),
        "FW": (y, x),
    }[orient]


def footprint(instance, master):
    if instance.orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


class Memory:
    def __init__(self, kind, lane, instance, master, units):
        self.kind, self.lane, self.instance, self.master = kind, lane, instance, master
        if instance.x is None:
            raise Unreadable(f"memory {instance.name} is not placed")
        width, height = footprint(instance, master)
        x0, y0 = instance.x / units, instance.y / units
        self.box = (x0, y0, x0 + width, y0 + height)
        shapes = []
        for pin in master.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for rect in pin.rects:
                corners = [transform(instance.orient, master.width, master.height,
                                     x + master.origin[0], y + master.origin[1])
                           for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
                xs, ys = [x0 + x for x, _ in corners], [y0 + y for _, y in corners]
                shapes.append((min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise Unreadable(f"{master.name} has no signal pin shapes in its LEF")
        edge = 0.1
        if all(shape[0] <= self.box[0] + edge for shape in shapes):
            self.side, pin_x = "west", self.box[0]
        elif all(shape[2] >= self.box[2] - edge for shape in shapes):
            self.side, pin_x = "east", self.box[2]
        else:
            raise Unreadable(f"memory {instance.name} ({instance.orient}) has signal pins off one vertical edge")
        self.point = (pin_x, (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2)

    @property
    def key(self):
        return "mean" if self.kind == "mean" else f"{'hist' if self.kind == 'histogram' else 'delay'}{self.lane}"

    @property
    def title(self):
        return "mean" if self.kind == "mean" else f"{self.kind} {self.lane}"

    def box_distance(self, x, y):
        x0, y0, x1, y1 = self.box
        return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)

    def pin_distance(self, x, y):
        return abs(x - self.point[0]) + abs(y - self.point[1])


MEMORY_ORDER = [f"hist{lane}" for lane in range(LANES)] + [f"delay{lane}" for lane in range(LANES)] + ["mean"]


def find_memories(layout, masters):
    memories = {}
    for instance in layout.instances.values():
        master = masters[instance.master]
        if not master.kind.startswith("BLOCK"):
            continue
        kind = MEMORIES.get(master.name)
        if kind is None:
            raise Unreadable(f"{instance.name} is a {master.name}, which is no memory of the block")
        lane = None
        if kind != "mean":
            match = LANE_NAME.match(instance.name)
            if not match or int(match.group(1)) >= LANES or MEMORY_UNITS.get(match.group(2)) != kind:
                raise Unreadable(f"{instance.name} ({master.name}) is not a lane's {kind} memory")
            lane = int(match.group(1))
        memory = Memory(kind, lane, instance, master, layout.units)
        if memory.key in memories:
            raise Unreadable(f"two {memory.title} memories: {memories[memory.key].instance.name} and {instance.name}")
        memories[memory.key] = memory
    missing = [key for key in MEMORY_ORDER if key not in memories]
    if missing:
        raise Unreadable(f"no memory for {', '.join(missing)}")
    return memories


# labels are numbered lane by lane and unit by unit, the units outside the
# lanes last; a cell takes the label of most of its labelled neighbours, a tie
# goes to the label that shares the smaller nets with it and then to the
# lower number
LABELS = [(lane, unit) for lane in range(LANES) for unit in UNIT_NAMES] + [(None, name) for name in OUTSIDE]
LABEL_NUMBER = {label: number for number, label in enumerate(LABELS)}


class Cells:
    def __init__(self, layout, masters):
        self.layout, self.masters = layout, masters
        self.nodes = []
        self.node_of = {}
        self.seed = []
        self.excluded = collections.Counter()
        for instance in layout.instances.values():
            master = masters[instance.master]
            if master.kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")):
                self.excluded["taps, fill and decaps"] += 1
                continue
            if instance.name.startswith("spare_"):
                self.excluded["spare cells"] += 1
                continue
            match = LANE_NAME.match(instance.name)
            label = None
            if match:
                lane, head, rest = int(match.group(1)), match.group(2), match.group(3)
                if lane >= LANES:
                    raise Unreadable(f"{instance.name} names lane {lane}")
                if head in MEMORY_UNITS and RAM_PART.match(rest):
                    if master.kind in TIE_CLASSES:
                        self.excluded["tie cells of the memories"] += 1
                        continue
                    label = LABEL_NUMBER[(lane, MEMORY_UNITS[head])]
                elif head in UNIT_OF:
                    label = LABEL_NUMBER[(lane, UNIT_OF[head])]
                else:
                    raise Unreadable(f"{instance.name}: no unit of the lane takes '{head}'")
            elif instance.name.startswith(("u_mean.", "u_mean/")):
                label = LABEL_NUMBER[(None, "mean")]
            elif instance.name.startswith(("u_report.", "u_report/")):
                label = LABEL_NUMBER[(None, "report")]
            elif any(mark in instance.name for mark in "./$"):
                label = LABEL_NUMBER[(None, "top")]
            self.node_of[instance.name] = len(self.nodes)
            self.nodes.append(instance)
            self.seed.append(label)

    def is_memory(self, node):
        return self.masters[self.nodes[node].master].kind.startswith("BLOCK")


# clock, reset, scan-enable and supply nets, and the nets of the reset and
# scan-enable trees, which are traced through every one-input cell
def skipped_nets(layout, masters):
    def master_of(name):
        instance = layout.instances.get(name)
        return masters[instance.master] if instance else None

    skipped = set()
    output_net = {}
    loads = collections.defaultdict(list)
    roots = []
    for index, (name, use, connections) in enumerate(layout.nets):
        if use not in ("SIGNAL", "ANALOG") or SKIPPED_NETS.match(name):
            skipped.add(index)
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = master_of(instance)
            if master is None:
                raise Unreadable(f"net {name} connects {instance}, which is no component")
            lef_pin = master.pins.get(pin)
            if lef_pin is None:
                raise Unreadable(f"net {name} connects {instance} {pin}, which {master.name} does not have")
            if lef_pin.use == "CLOCK":
                skipped.add(index)
            if lef_pin.direction == "OUTPUT":
                output_net[instance] = index
                if RESET_DRIVER.match(instance):
                    roots.append(index)
            else:
                loads[index].append(instance)
        if name == "scan_en":
            roots.append(index)

    tree = set()
    pending = list(roots)
    while pending:
        index = pending.pop()
        if index in tree:
            continue
        tree.add(index)
        for instance in loads[index]:
            master = master_of(instance)
            if len(master.inputs()) == 1 and len(master.outputs()) == 1 and instance in output_net:
                pending.append(output_net[instance])
    return skipped | tree, len(tree)


def propagate(layout, cells, skipped):
    members = []
    cell_nets = collections.defaultdict(list)
    for index, (name, _, connections) in enumerate(layout.nets):
        if index in skipped or len(connections) > FANOUT_LIMIT:
            continue
        nodes = sorted({cells.node_of[instance] for instance, pin in connections
                        if instance in cells.node_of and pin not in SKIPPED_PINS})
        if len(nodes) < 2:
            continue
        net = len(members)
        members.append((nodes, 1.0 / (len(nodes) - 1)))
        for node in nodes:
            cell_nets[node].append(net)

    labels = list(cells.seed)
    rounds = ties = 0
    fresh = [node for node, label in enumerate(labels) if label is not None]
    while fresh:
        candidates = {other for node in fresh for net in cell_nets[node] for other in members[net][0]
                      if labels[other] is None}
        updates = {}
        for node in candidates:
            neighbours = {}
            weights = collections.defaultdict(float)
            for net in cell_nets[node]:
                others, weight = members[net]
                for other in others:
                    if other != node and labels[other] is not None:
                        neighbours[other] = labels[other]
                        weights[labels[other]] += weight
            counts = collections.Counter(neighbours.values())
            ranked = sorted(counts, key=lambda label: (-counts[label], -round(weights[label], 9), label))
            if len(ranked) > 1 and counts[ranked[0]] == counts[ranked[1]]:
                ties += 1
            updates[node] = ranked[0]
        for node, label in updates.items():
            labels[node] = label
        fresh = list(updates)
        rounds += bool(updates)
    reachable = {node for node in range(len(cells.nodes)) if cell_nets[node]}
    return labels, reachable, rounds, ties


def cell_centre(instance, master, units):
    width, height = footprint(instance, master)
    return instance.x / units + width / 2, instance.y / units + height / 2


class Figures:
    def __init__(self, layout, masters):
        self.layout, self.masters = layout, masters
        self.memories = find_memories(layout, masters)
        self.cells = Cells(layout, masters)
        skipped, self.tree_nets = skipped_nets(layout, masters)
        self.labels, reachable, self.rounds, self.ties = propagate(layout, self.cells, skipped)

        self.named = collections.Counter()
        self.propagated = collections.Counter()
        self.points = collections.defaultdict(list)
        self.outside = collections.Counter()
        self.unlabelled = self.netless = 0
        unplaced = []
        for node, instance in enumerate(self.cells.nodes):
            if self.cells.is_memory(node):
                continue
            label = self.labels[node]
            if label is None:
                if node in reachable:
                    self.unlabelled += 1
                else:
                    self.netless += 1
                continue
            lane, unit = LABELS[label]
            if lane is None:
                self.outside[unit, self.cells.seed[node] is not None] += 1
                continue
            if instance.x is None:
                unplaced.append(instance.name)
                continue
            (self.named if self.cells.seed[node] is not None else self.propagated)[lane, unit] += 1
            self.points[lane, unit].append(cell_centre(instance, masters[instance.master], layout.units))
        if unplaced:
            raise Unreadable(f"{len(unplaced)} lane cells are not placed, first {unplaced[0]}")
        empty = [f"lane {lane} {unit}" for lane in range(LANES) for unit in UNIT_NAMES if not self.points[lane, unit]]
        if empty:
            raise Unreadable(f"no cells in {', '.join(empty)}")

        self.centroids = {}
        for key, points in self.points.items():
            self.centroids[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def row_of(self, lane):
        for row, lanes in ROWS:
            if lane in lanes:
                return row, lanes
        raise Unreadable(f"lane {lane} is in no memory row")

    def row_memories(self, lane):
        row, lanes = self.row_of(lane)
        keys = [f"hist{other}" for other in lanes] + [f"delay{other}" for other in lanes]
        return keys + (["mean"] if row == "north" else [])

    def partner(self, lane):
        _, lanes = self.row_of(lane)
        return lanes[1] if lanes[0] == lane else lanes[0]

    # the lane's cells by the owner of their nearest memory box
    def nearest_shares(self, lane):
        partner = self.partner(lane)
        counts = collections.Counter()
        order = [self.memories[key] for key in MEMORY_ORDER]
        total = 0
        for unit in UNIT_NAMES:
            for x, y in self.points[lane, unit]:
                nearest = min(order, key=lambda memory: memory.box_distance(x, y))
                counts[nearest.key] += 1
                if nearest.lane == lane:
                    counts["own"] += 1
                elif nearest.lane == partner:
                    counts["partner"] += 1
                else:
                    counts["elsewhere"] += 1
                total += 1
        return total, counts

    def check(self, lane, kind):
        own = self.memories[f"{'hist' if kind == 'histogram' else 'delay'}{lane}"]
        other = self.memories[f"{'hist' if kind == 'histogram' else 'delay'}{self.partner(lane)}"]
        x, y = self.centroids[lane, kind]
        near, far = own.pin_distance(x, y), other.pin_distance(x, y)
        return near < far, near, far, own, other


def table(header, rows, right=None):
    right = set(range(1, len(header))) if right is None else right
    texts = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in texts) for column in range(len(header))]
    lines = []
    for row in texts:
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return "\n".join(lines)


def share(count, total):
    return f"{100.0 * count / total:.1f}%" if total else "-"


def report(figures, path, tsv):
    memories = figures.memories
    records = []

    print("memories (um; the pin point is the middle of the signal pins' span on the pin edge)")
    rows = []
    for key in MEMORY_ORDER:
        memory = memories[key]
        box = " ".join(f"{value:.3f}" for value in memory.box)
        rows.append([memory.title, "-" if memory.lane is None else memory.lane, memory.instance.name,
                     memory.master.name, memory.instance.orient, memory.side,
                     f"{memory.point[0]:.3f} {memory.point[1]:.3f}", box])
        records.append(["memory", key, "" if memory.lane is None else memory.lane, memory.instance.name,
                        memory.master.name, memory.instance.orient, memory.side,
                        f"{memory.point[0]:.3f}", f"{memory.point[1]:.3f}"] + [f"{value:.3f}" for value in memory.box])
    print(table(["memory", "lane", "instance", "master", "orient", "pins", "pin point", "box x0 y0 x1 y1"], rows,
                right={1}))

    named = sum(figures.named.values())
    propagated = sum(figures.propagated.values())
    outside_named = sum(count for (_, seeded), count in figures.outside.items() if seeded)
    outside_propagated = sum(count for (_, seeded), count in figures.outside.items() if not seeded)
    print()
    print("cells")
    rows = [["lane cells by name", named], ["lane cells by propagation", propagated],
            ["outside the lanes by name (mean, report, top)", outside_named],
            ["outside the lanes by propagation", outside_propagated],
            ["unlabelled", figures.unlabelled],
            ["on skipped nets alone (clock, reset, scan enable, over 16 pins)", figures.netless]]
    rows += [[name, count] for name, count in sorted(figures.cells.excluded.items())]
    print(table(["class", "count"], rows))
    print(f"  propagation: {figures.rounds} rounds, {figures.ties} tied votes, "
          f"{figures.tree_nets} reset and scan-enable tree nets passed over")

    for row, lanes in ROWS:
        keys = figures.row_memories(lanes[0])
        print()
        print(f"units of lanes {lanes[0]} and {lanes[1]} (centroid and its distance to each pin point in the {row} "
              f"row, um)")
        rows = []
        for lane in lanes:
            for unit in UNIT_NAMES:
                x, y = figures.centroids[lane, unit]
                count = len(figures.points[lane, unit])
                distances = {key: memories[key].pin_distance(x, y) for key in keys}
                rows.append([lane, unit, figures.named[lane, unit], figures.propagated[lane, unit], count,
                             f"{x:.1f}", f"{y:.1f}"] + [f"{distances[key]:.1f}" for key in keys])
                records.append(["unit", lane, unit, figures.named[lane, unit], figures.propagated[lane, unit], count,
                                f"{x:.3f}", f"{y:.3f}"] +
                               [f"{distances[key]:.3f}" if key in distances else "" for key in MEMORY_ORDER])
        print(table(["lane", "unit", "named", "propagated", "cells", "x", "y"] + keys, rows,
                    right={0} | set(range(2, 7 + len(keys)))))

    print()
    print("lane cells by the owner of the nearest memory box")
    rows, memory_rows = [], []
    for lane in range(LANES):
        total, counts = figures.nearest_shares(lane)
        partner = figures.partner(lane)
        rows.append([lane, total, share(counts["own"], total), partner, share(counts["partner"], total),
                     share(counts["elsewhere"], total)])
        records.append(["lane", lane, total, counts["own"], partner, counts["partner"], counts["elsewhere"]] +
                       [counts[key] for key in MEMORY_ORDER])
        memory_rows.append([lane] + [share(counts[key], total) for key in MEMORY_ORDER])
    print(table(["lane", "cells", "own memories", "row partner", "partner's memories", "other memories"], rows))
    print(table(["lane"] + MEMORY_ORDER, memory_rows))

    if tsv:
        write_tsv(tsv, path, records)


def write_tsv(path, layout_path, records):
    headers = {
        "memory": ["record", "memory", "lane", "instance", "master", "orient", "pins", "pin_x", "pin_y",
                   "x0", "y0", "x1", "y1"],
        "unit": ["record", "lane", "unit", "named", "propagated", "cells", "x", "y"] + MEMORY_ORDER,
        "lane": ["record", "lane", "cells", "own", "partner", "partner_cells", "elsewhere"] + MEMORY_ORDER,
    }
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# {layout_path}\n")
        for kind, header in headers.items():
            handle.write("\n" + "\t".join(header) + "\n")
            for record in records:
                if record[0] == kind:
                    handle.write("\t".join(str(value) for value in record) + "\n")


def run_check(figures):
    print()
    failed = []
    for lane in range(LANES):
        for kind in ("histogram", "delay"):
            passed, near, far, own, other = figures.check(lane, kind)
            verdict = "PASS" if passed else "FAIL"
            print(f"  lane {lane} {kind}: {verdict} centroid {near:.1f} um from {own.title}'s pins, "
                  f"{far:.1f} um from {other.title}'s")
            if not passed:
                failed.append(f"lane {lane} {kind}")
    checked = 2 * LANES
    if failed:
        print(f"lane-figures: FAIL {', '.join(failed)} nearer the row partner's memory "
              f"({checked - len(failed)} of {checked} pass)")
        return 1
    print(f"lane-figures: PASS every lane's histogram and delay units nearer their own memories' pins "
          f"({checked} of {checked})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="placement of each lane's units beside the memories")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tsv")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    started = time.time()
    try:
        masters = read_lefs(args.lef)
        layout = read_def(args.layout)
        unknown = sorted({instance.master for instance in layout.instances.values()} - set(masters))
        if unknown:
            raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
        print(f"lane-figures: {args.layout}, {layout.units} units per um, {len(layout.instances)} components")
        figures = Figures(layout, masters)
        report(figures, args.layout, args.tsv)
    except Unreadable as error:
        print(f"lane-figures: FAIL cannot run: {error}")
        return 2
    except OSError as error:
        print(f"lane-figures: FAIL cannot run: cannot write {error.filename}: {error.strerror}")
        return 2
    print(f"  read and labelled in {time.time() - started:.1f} s")
    return run_check(figures) if args.check else 0


if __name__ == "__main__":
    sys.exit(main())
