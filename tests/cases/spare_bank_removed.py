#!/usr/bin/env python3
# Writes a copy of a DEF without the spare bank in the middle of the
# numbering: every spare_<b>_ component and the net spare_<b>_low.
import re
import sys

source, target = sys.argv[1:3]

with open(source) as handle:
    lines = handle.read().split("\n")

banks = sorted({int(match.group(1)) for line in lines
                for match in [re.match(r"\s*- spare_(\d+)_tie ", line)] if match})
if not banks:
    sys.exit(f"{source}: no spare banks")
bank = banks[len(banks) // 2]
prefix = f"spare_{bank}_"

out, section, dropping = [], None, False
components = nets = 0
for line in lines:
    words = line.split()
    if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
        section = words[0]
    elif words[:1] == ["END"]:
        section = None
    if len(words) > 1 and words[0] == "-":
        if section == "COMPONENTS":
            dropping = words[1].startswith(prefix)
            components += dropping
        elif section == "NETS":
            dropping = words[1] == f"spare_{bank}_low"
            nets += dropping
    if dropping:
        dropping = not line.rstrip().endswith(";")
        continue
    out.append(line)

if not components or not nets:
    sys.exit(f"{source}: bank {bank} has {components} components and {nets} tie nets")
text = "\n".join(out)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - components} ;", text,
              count=1, flags=re.M)
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - nets} ;", text, count=1, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"removed bank {bank}: {components} components and the net spare_{bank}_low")
