#!/usr/bin/env python3
import re
import sys

# Bad input for the scan shift simulation: a copy of a level's netlist in which
# the SI pins of two flops at the same position of two equally long chains are
# swapped. Both chains keep their lengths and inversions, so only the order of
# the flops behind the swap is wrong.
netlist, chain_list, output = sys.argv[1:4]

chains = {}
current = None
for line in open(chain_list):
    header = re.match(r"chain (\d+) .* length (\d+)", line)
    if header:
        current = int(header.group(1))
        chains[current] = []
    elif line.startswith("  ") and current is not None:
        chains[current].append(line.strip().replace("\\", ""))

pair = None
for first in sorted(chains):
    for second in sorted(chains):
        if first < second and len(chains[first]) == len(chains[second]) and pair is None:
            pair = (first, second)
if pair is None:
    sys.exit("bad case: no two chains of equal length")
position = len(chains[pair[0]]) // 2
victims = [chains[index][position] for index in pair]

text = open(netlist).read()
connections = []
for name in victims:
    pattern = re.compile(r"(\n\s*SDFH\w+\s+\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^()]*?)(\))", re.DOTALL)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"bad case: found {len(found)} scan flops named {name}")
    connections.append((pattern, found[0][1]))

for (pattern, _), (_, other) in zip(connections, reversed(connections)):
    text = pattern.sub(lambda match: match.group(1) + other + match.group(3), text, count=1)
open(output, "w").write(text)
print(f"bad case: SI of chain {pair[0]} and chain {pair[1]} position {position} swapped "
      f"({connections[0][1].strip()} <-> {connections[1][1].strip()})")
