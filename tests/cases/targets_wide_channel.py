#!/usr/bin/env python3
import re
import sys

source, output, instance, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- " + re.escape(instance) + r" \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))")
text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + round(shift_um * units)) + m.group(3),
                          text, count=1)
if count != 1:
    sys.exit(f"{instance} not placed in {source}")
open(output, "w").write(text)
print(f"{instance} moved {shift_um} um east")
