#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_split

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
FIELDS = ("T0", "T1", "TX", "TC")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# nets of one scope of a SAIF file, as {name: (T0, T1, TX, TC)}, and its header
def read_nets(path, scope):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    header = {}
    nets = {}
    path_now = []
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                path_now.append(unescape(tokens[index + 2]))
                index += 3
                continue
            if keyword in ("DURATION", "TIMESCALE", "DIVIDER") and len(stack) == 2:
                close = tokens.index(")", index)
                header[keyword] = " ".join(tokens[index + 2:close])
                stack.pop()
                index = close + 1
                continue
            if len(stack) >= 2 and stack[-2] == "NET" and path_now == scope:
                close = index + 2
                values = {}
                while tokens[close] == "(":
                    field, value = tokens[close + 1], tokens[close + 2]
                    if tokens[close + 3] != ")":
                        raise RuntimeError(f"unparsed field {field} of net {keyword} in {path}")
                    values[field] = int(float(value))
                    close += 4
                if tokens[close] != ")":
                    raise RuntimeError(f"unparsed entry of net {keyword} in {path}")
                absent = [field for field in FIELDS if field not in values]
                if absent:
                    raise RuntimeError(f"net {keyword} in {path} has no {' '.join(absent)}")
                nets[unescape(keyword)] = tuple(values[field] for field in FIELDS)
                stack.pop()
                index = close + 1
                continue
            index += 2
            continue
        if token == ")":
            if not stack:
                raise RuntimeError(f"unbalanced parentheses in {path}")
            if stack.pop() == "INSTANCE":
                path_now.pop()
            index += 1
            continue
        index += 1
    if stack:
        raise RuntimeError(f"{path} ends inside an open group")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description="turns the simulator's net activity into activity at every pin")
    parser.add_argument("--record", required=True, help="the activity run's record")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--least", type=float, default=95.0, help="least share of pins annotated, in percent")
    args = parser.parse_args()
    name = os.path.basename(args.output)

    try:
        with open(args.record) as handle:
            record = json.load(handle)
        scope = record["scope"].split("/")
        header, nets = read_nets(record["saif"], scope)
        if "DURATION" not in header or "TIMESCALE" not in header:
            raise RuntimeError(f"{record['saif']} has no DURATION or TIMESCALE")
        if not nets:
            raise RuntimeError(f"{record['saif']} has no net under {'/'.join(scope)}")
        ports, instances = power_split.read_netlist(args.netlist)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"{name}: FAIL cannot convert: {error}")
        return 1

    # a pin takes the activity of its net; the physical cells have no pins
    pins = 0
    annotated = 0
    missing = {}
    lines = []
    for instance, (cell, connections) in sorted(instances.items()):
        entries = []
        for pin, net in connections:
            pins += 1
            if net not in nets:
                missing.setdefault(net, f"{instance}/{pin}")
                continue
            annotated += 1
            values = nets[net]
            entries.append(f"({escape(pin)} " + " ".join(f"({field} {value})" for field, value in zip(FIELDS, values))
                           + ")")
        if entries:
            lines.append(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)")
    port_lines = []
    for port in sorted(ports):
        pins += 1
        if port not in nets:
            missing.setdefault(port, port)
            continue
        annotated += 1
        port_lines.append(f"({escape(port)} " + " ".join(f"({field} {value})" for field, value in
                                                          zip(FIELDS, nets[port])) + ")")

    share = 100.0 * annotated / pins if pins else 0.0
    with open(args.output, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for level in scope:
            handle.write(f"(INSTANCE {escape(level)}\n")
        handle.write("(NET\n" + "\n".join(port_lines) + "\n)\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(scope) + ")\n")
    with open(os.path.splitext(args.output)[0] + ".missing", "w") as handle:
        for net, example in sorted(missing.items()):
            handle.write(f"{net}\t{example}\n")

    verdict = "PASS" if share >= args.least else "FAIL"
    print(f"{name}: {verdict} {annotated} of {pins} pins ({share:.2f}%) take their net's activity, "
          f"{len(missing)} nets absent from the simulation")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
