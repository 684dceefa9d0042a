#!/usr/bin/env python3

import re
import sys

# The test controller's pacing flops become a tie cell and an inverter, so
# that pace stays high and scan_en_q follows scan_en at once. The counter
# then advances on every clk_core edge in capture too, as before the pacing
# was added, and each group captures twice in eight cycles.
REPLACEMENTS = {
    "u_test_ctrl.pace": "TIELOx1_ASAP7_75t_R {name} (.L({qn}));",
    "u_test_ctrl.scan_en_q": "INVx1_ASAP7_75t_R {name} (.A(scan_en), .Y({qn}));",
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: capture_old_spacing.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    for register, replacement in REPLACEMENTS.items():
        pattern = re.compile(r"\w+\s+(\\" + re.escape(register) + r"\$\S* )\s*\(([^;]*)\);")
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"{len(found)} flops named {register} in {sys.argv[1]}, expected one")
        name, pins = found[0]
        qn = re.search(r"\.QN\(([^()]*)\)", pins)
        if not qn:
            sys.exit(f"{register} has no QN pin")
        text = pattern.sub(lambda match: replacement.format(name=name, qn=qn.group(1).strip()), text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
