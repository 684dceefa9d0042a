#!/usr/bin/env python3
import re
import sys

source, target, longest = sys.argv[1], sys.argv[2], float(sys.argv[3])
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
        match = re.match(r"\s*NEW M8 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if special and match:
            x1, _, x2, _ = (int(value) for value in match.groups())
            if abs(x2 - x1) / units >= longest:
                removed += 1
                continue
        out.write(line)
if removed == 0:
    sys.exit(f"no M8 strap of {longest} um or more in {source}")
print(f"{removed} M8 straps taken out")
