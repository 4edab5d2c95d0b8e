#!/usr/bin/env python3
# Writes a copy of a DEF in which the first inverter of the middle spare bank
# drives the A input of the nearest cell, taken off the net of its driver.
import re
import sys

source, target = sys.argv[1:3]

with open(source) as handle:
    lines = handle.read().split("\n")

COMPONENT = re.compile(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
places = {}
section = None
for line in lines:
    if line.startswith(("COMPONENTS ", "END COMPONENTS")):
        section = line.split()[0]
    elif section == "COMPONENTS":
        match = COMPONENT.match(line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))

banks = sorted(int(match.group(1)) for name in places for match in [re.fullmatch(r"spare_(\d+)_tie", name)] if match)
if not banks:
    sys.exit(f"{source}: no spare banks")
spare = f"spare_{banks[len(banks) // 2]}_inv_0"
if spare not in places:
    sys.exit(f"{source}: no {spare}")
x0, y0 = places[spare]

# net statements, as the index of their first line and their header lines
statements, section, current = [], None, None
for index, line in enumerate(lines):
    stripped = line.strip()
    if line.startswith("NETS "):
        section = "NETS"
    elif line.startswith("END NETS"):
        section = None
    elif section == "NETS":
        if stripped.startswith("- "):
            current = [index]
            statements.append(current)
        elif stripped.startswith("(") and current and current[-1] == index - 1 and " + " not in lines[index - 1]:
            current.append(index)

output_net, best = None, None
for statement in statements:
    header = " ".join(lines[index] for index in statement).split(" + ")[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", header)
    if (spare, "Y") in pins:
        output_net = statement
    if len(pins) < 2:
        continue
    for inst, pin in pins:
        if pin == "A" and inst in places and not inst.startswith("spare_"):
            x, y = places[inst]
            distance = abs(x - x0) + abs(y - y0)
            if best is None or distance < best[0]:
                best = (distance, inst, statement)
if best is None:
    sys.exit(f"{source}: no cell input A to load the spare with")
_, load, statement = best

for index in statement:
    lines[index] = lines[index].replace(f" ( {load} A )", "")
added = 0
if output_net:
    lines[output_net[0]] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} ( {load} A )",
                                  lines[output_net[0]], count=1)
else:
    end = lines.index("END NETS")
    lines.insert(end, f"    - spare_case_loaded ( {spare} Y ) ( {load} A ) + USE SIGNAL ;")
    added = 1

text = "\n".join(lines)
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + added} ;", text, count=1, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"{spare} Y now drives {load} A, {best[0] / 1000:.2f} um away")
