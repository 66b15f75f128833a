#!/usr/bin/env python3
"""Write a copy of a netlist in which one flop of a chain is bypassed.

The scan input of the flop after it is joined to the output of the flop
before it, so the chain is one flop shorter than the chain list says.
"""

import re
import sys

netlist, chains, output = sys.argv[1:4]
chain_index = int(sys.argv[4]) if len(sys.argv) > 4 else 7
position = int(sys.argv[5]) if len(sys.argv) > 5 else 100

names = []
current = None
for line in open(chains):
    if line.startswith("chain"):
        current = int(line.split()[1])
    elif current == chain_index:
        names.append(line.strip().replace("\\", ""))
before, after = names[position - 1], names[position + 1]

text = open(netlist).read()


def instance(name):
    match = re.search(r"^ sg13g2_sdf\w+ \\" + re.escape(name) + r" +\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"no scan flop {name}")
    return match


q_net = re.search(r"\.Q\(([^)]*)\)", instance(before).group(0)).group(1).strip()
target = instance(after)
edited = re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({q_net} )", target.group(0))
open(output, "w").write(text[:target.start()] + edited + text[target.end():])
print(f"chain {chain_index}: {after} now shifts from {before}")
