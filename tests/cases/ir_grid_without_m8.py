#!/usr/bin/env python3
import re
import sys

source, target, widest = sys.argv[1], sys.argv[2], float(sys.argv[3])
removed = 0
with open(source) as handle, open(target, "w") as out:
    units, special = 1000, False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            special = True
        elif line.startswith("END SPECIALNETS"):
            special = False
        # Only NEW wires go, so that every net keeps its ROUTED line.
        match = re.match(r"\s*NEW M8 (\d+) \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", line)
        if special and match and int(match.group(1)) / units >= widest:
            removed += 1
            continue
        out.write(line)
if removed == 0:
    sys.exit(f"no M8 strap of {widest} um or wider in {source}")
print(f"{removed} M8 straps of {widest} um or wider taken out")
