#!/usr/bin/env python3
# Writes a copy of a DEF in which the histogram memories of lanes 0 and 1
# trade places, each taking the other's position and orientation.
import re
import sys

source, target = sys.argv[1:3]

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+")
MEMORY = re.compile(r"\s*- g_lane\\?\[([01])\\?\][./]u_lane[./]u_hist[./]\S+ fakeregfile_128x64 ")

with open(source) as handle:
    lines = handle.read().split("\n")

found = {}
section = None
for number, line in enumerate(lines):
    if line.startswith(("COMPONENTS ", "END COMPONENTS")):
        section = line.split()[0]
    elif section == "COMPONENTS":
        match = MEMORY.match(line)
        if match:
            placement = PLACEMENT.search(line)
            if not placement or not line.rstrip().endswith(";") or match.group(1) in found:
                sys.exit(f"{source}:{number + 1}: cannot read the histogram memory of lane {match.group(1)}")
            found[match.group(1)] = (number, placement)

if sorted(found) != ["0", "1"]:
    sys.exit(f"{source}: histogram memories found for lanes {sorted(found)}, not 0 and 1")

(first, first_place), (second, second_place) = found["0"], found["1"]
lines[first] = lines[first][:first_place.start()] + second_place.group(0) + lines[first][first_place.end():]
lines[second] = lines[second][:second_place.start()] + first_place.group(0) + lines[second][second_place.end():]

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"lane 0's histogram memory now at {second_place.group(0)[2:]}, lane 1's at {first_place.group(0)[2:]}")
