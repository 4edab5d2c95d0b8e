"""Checks the hand-off views against the final layout.

    python3 scripts/check_views.py --views DIR --check DIR --work DIR --def DEF
        --gds GDS --power signoff/txpm.toml --sta "sta -exit" [--timeout S]
"""

import argparse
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


def check_lef(lef_path, def_path, power_path):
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

    text = (f"{len(signals)} signal pins ({', '.join(f'{count} {side}' for side, count in sorted(edges.items()))}), "
            f"size {width / UNITS} x {height / UNITS} um, "
            + ", ".join(f"{net} {ports} bump pins over {points} sources" for net, (ports, points) in landings.items())
            + f", obstructions on {len(lef['obstructions'])} layers, {len(faults)} differences from the DEF")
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


def check_lib(options, corner):
    lib = Path(options.views) / f"txpm_{corner}.lib"
    work = Path(options.work)
    wrapper = work / "txpm_top.v"
    write_wrapper(lib_ports(lib), wrapper)
    output = work / f"model_{corner}.tsv"
    run_sta(options, {"CHECK_RUN": "model", "CHECK_CORNER": corner, "CHECK_MODEL": str(lib),
                      "CHECK_MACROS": options.macros, "CHECK_NETLIST": str(wrapper), "CHECK_TOP": "txpm_top",
                      "CHECK_SDC": options.sdc, "CHECK_OUTPUT": str(output)}, work / f"model_{corner}.log")
    model = read_rows(output)["port"]
    flat = read_rows(Path(options.check) / f"flat_{corner}.tsv")["port"]

    faults = []
    for name in sorted(set(flat) ^ set(model)):
        faults.append(f"{name} is {'in the netlist only' if name in flat else 'in the model only'}")
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    table = ["port\tdirection\tsetup flat\tsetup model\tsetup difference\thold flat\thold model\thold difference"]
    for name in sorted(set(flat) & set(model)):
        row = [name, flat[name][0]]
        for check, column in (("setup", 1), ("hold", 2)):
            expected, found = slack(flat[name][column]), slack(model[name][column])
            row += [flat[name][column], model[name][column]]
            if expected is None or found is None:
                row.append("")
                if flat[name][column] != model[name][column]:
                    faults.append(f"{name} {check} is {model[name][column]} in the model, {flat[name][column]} flat")
                continue
            difference = found - expected
            row.append(f"{difference:+.2f}")
            compared += 1
            if abs(difference) > abs(worst[check][0]) or worst[check][1] is None:
                worst[check] = (difference, name)
            if abs(difference) > TOLERANCE:
                faults.append(f"{name} {check} {found:.2f} ps in the model, {expected:.2f} ps flat ({difference:+.2f})")
        table.append("\t".join(row))
    (work / f"ports_{corner}.tsv").write_text("\n".join(table) + "\n")
    if not compared:
        faults.append("no port has a slack to compare")
    text = (f"{len(model)} ports, {compared} slacks compared, worst setup difference "
            f"{worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), worst hold difference "
            f"{worst['hold'][0]:+.2f} ps ({worst['hold'][1]}), tolerance {TOLERANCE} ps")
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
    return faults, (f"reads alone with {len(warnings)} warnings, {len(source)} constraints equal to those of "
                    f"constraints/txpm_{mode}.sdc, {references} port delays on a reference register")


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
    for name in ("views", "check", "work", "gds", "power", "macros", "sdc", "sta"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    Path(options.work).mkdir(parents=True, exist_ok=True)

    parts = [("lef", lambda: check_lef(Path(options.views) / "txpm.lef", options.layout, options.power))]
    parts += [(f"lib {corner}", lambda corner=corner: check_lib(options, corner)) for corner in CORNERS]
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
