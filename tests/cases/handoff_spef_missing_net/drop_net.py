#!/usr/bin/env python3
"""Copy a SPEF without the first net that has a driver and a load."""
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

start = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = index
    elif start is not None and line.startswith("*END"):
        connections = [entry for entry in lines[start:index] if entry.startswith(("*I ", "*P "))]
        if len(connections) >= 2:
            del lines[start:index + 1]
            print("dropped the net of " + connections[0].split()[1])
            break
        start = None
else:
    sys.exit("no net with a driver and a load")

with open(target, "w") as handle:
    handle.writelines(lines)
