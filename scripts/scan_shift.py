#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
SHIFT = re.compile(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$")
OUTPUTS = {"Y", "Q", "QN"}


def plain(name):
    return name.replace("\\", "").strip()


# the driver of every net as (instance, master, pin), every instance's pins
# and the nets that assign statements join
def read_netlist(path):
    drivers, connections, aliases = {}, {}, {}
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, instance = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        connections[instance] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (instance, master, pin)
    return drivers, connections, aliases


# walks back from a scan output to a scan input and gives the flops from the
# input on, the count of inversions, the input reached and any fault
def trace(port, drivers, connections, aliases, limit=100000):
    net, flops, inversions = port, [], 0
    for _ in range(limit):
        net = aliases.get(net, net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return list(reversed(flops)), inversions, net, None
        if net not in drivers:
            return list(reversed(flops)), inversions, None, f"{net} has no buffer, latch or scan flop driving it"
        instance, master, pin = drivers[net]
        if re.match(r"(BUF|HB)", master):
            net = connections[instance].get("A", "")
        elif re.match(r"INV", master) and pin == "Y":
            inversions += 1
            net = connections[instance].get("A", "")
        elif re.match(r"(DLL|DHL)", master):
            net = connections[instance].get("D", "")
        elif re.match(r"SDF", master):
            flops.append(instance)
            inversions += pin == "QN"
            net = connections[instance].get("SI", "")
        else:
            return list(reversed(flops)), inversions, None, f"{net} is driven by {instance} ({master})"
    return list(reversed(flops)), inversions, None, "no scan input within the walk limit"


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 3 or words[1] not in ("flop", "lockup") or not words[0].isdigit():
                raise RuntimeError(f"{path}:{number}: unreadable line")
            if words[1] == "flop":
                chains[int(words[0])].append(plain(words[2]))
    return chains


# the one delay and polarity with which the output repeats the input
def fit(inputs, outputs):
    cycles = len(inputs)
    found = []
    for delay in range(1, cycles - 32):
        for inverted in (0, 1):
            if all(outputs[t] == str(int(inputs[t - delay]) ^ inverted) for t in range(delay, cycles)):
                found.append((delay, inverted))
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="shifts a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitcher's record of the chains")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        for name in (args.netlist, args.chains, args.bench):
            if not os.path.isfile(name):
                raise RuntimeError(f"no file {name}")
        planned = read_chains(args.chains)
        drivers, connections, aliases = read_netlist(args.netlist)
        cells = sim_models.kit_cells(args.platform, os.path.join(args.work, "cells.v"))
    except (RuntimeError, OSError) as error:
        print(f"scan-shift: FAIL cannot run: {error}")
        return 1
    if sorted(planned) != list(range(8)):
        print(f"scan-shift: FAIL {args.chains} lists chains {sorted(planned)}, not the block's eight")
        return 1

    # expected length from the record, expected polarity from the netlist
    traced = {}
    for chain in sorted(planned):
        flops, inversions, start, fault = trace(f"scan_out[{chain}]", drivers, connections, aliases)
        traced[chain] = (len(flops), inversions % 2, start, fault)

    cycles = 2 * max(len(flops) for flops in planned.values()) + 64
    files = [cells, os.path.abspath(args.netlist)] + sim_models.macro_models() + sim_models.own_cells() + \
        [os.path.abspath(args.bench)]
    log = os.path.join(args.work, "shift.log")
    status, output = sim_models.simulate(args.simulator, files, "txpm_scan_tb", [f"+cycles={cycles}"], args.work,
                                         log, args.timeout)
    rows = [match.groups() for match in map(SHIFT.match, output.splitlines()) if match]
    if status is None or status != 0 or len(rows) != cycles or "SHIFT END" not in output:
        reason = "timed out" if status is None else f"exit {status}, {len(rows)} of {cycles} cycles"
        print(f"scan-shift: FAIL simulation {reason}, see {log}")
        return 1

    passed = True
    columns = {chain: [row[1][::-1][chain] for row in rows] for chain in planned}
    for chain in sorted(planned):
        length = len(planned[chain])
        count, polarity, start, fault = traced[chain]
        if fault:
            netlist = f"netlist: {fault}"
        else:
            netlist = f"netlist: {count} flops from {start}, {'inverted' if polarity else 'true'}"
        shifted_out = [row[2][::-1][chain].lower() for row in rows]
        found = fit(columns[chain], shifted_out)
        if found:
            delay, inverted = found
            seen = f"{delay} cycles, {'inverted' if inverted else 'true'}"
            good = not fault and start == f"scan_in[{chain}]" and (delay, inverted) == (length, polarity)
        else:
            good = False
            others = [(other, fit(columns[other], shifted_out)) for other in sorted(planned) if other != chain]
            seen = next((f"scan_in[{other}] comes out after {match[0]} cycles" for other, match in others if match),
                        "the pattern does not come out")
        print(f"  chain {chain}: {'PASS' if good else 'FAIL'} {seen} (recorded {length} flops; {netlist})")
        passed = passed and good

    lengths = " ".join(str(len(planned[chain])) for chain in sorted(planned))
    print(f"scan-shift: {'PASS' if passed else 'FAIL'} {len(planned)} chains, lengths {lengths}, "
          f"on {os.path.basename(args.netlist)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
