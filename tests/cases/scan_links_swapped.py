#!/usr/bin/env python3
# Writes a copy of a stitched netlist in which the 11th flop of chain 2 and
# the 21st flop of chain 5 have swapped their scan inputs, so both chains
# change length.
import re
import sys

netlist, chains, copy = sys.argv[1:4]

order = {}
with open(chains) as handle:
    for line in handle:
        words = line.split()
        if words[1] == "flop":
            order.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
first, second = order[2][10], order[5][20]

with open(netlist) as handle:
    text = handle.read()

def scan_input(name):
    statement = re.search(r"\\?" + re.escape(name) + r"\s*\(([^;]*)\);", text)
    return statement, re.search(r"\.SI\(([^()]*)\)", statement.group(1))

(statement_a, si_a), (statement_b, si_b) = scan_input(first), scan_input(second)
edits = sorted([(statement_a.start(1) + si_a.start(1), statement_a.start(1) + si_a.end(1), si_b.group(1)),
                (statement_b.start(1) + si_b.start(1), statement_b.start(1) + si_b.end(1), si_a.group(1))],
               reverse=True)
for start, end, net in edits:
    text = text[:start] + net + text[end:]

with open(copy, "w") as handle:
    handle.write(text)
print(f"swapped the scan inputs of {first} and {second}")
