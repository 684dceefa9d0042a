#!/usr/bin/env python3

import json
import re
import sys


def lef_direction(source, target):
    """The abstract with core0_req_valid drawn as an output."""
    text = open(source).read()
    text, count = re.subn(r"(PIN core0_req_valid\s+DIRECTION )INPUT", r"\1OUTPUT", text)
    if count != 1:
        sys.exit(f"{source}: no input pin core0_req_valid")
    open(target, "w").write(text)


def lib_missing(source, target):
    """A timing view without the pin walk_req_ready."""
    text = open(source).read()
    text, count = re.subn(r'\n    pin\("walk_req_ready"\) \{.*?\n    \}\n', "\n", text, flags=re.S)
    if count != 1:
        sys.exit(f"{source}: no pin walk_req_ready")
    open(target, "w").write(text)


def gds_unmerged(target):
    """A top of eight empty slice cells, as before the GDS merge."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lltlb_top")
    block = layout.create_cell("lltlb_slice")
    for index in range(8):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(index * 175824, 80730))))
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 702540, 351270))
    layout.write(target)


def scan_group(source, target):
    """The top's scan definition with chain 0 routed through slice 1."""
    definition = json.load(open(source))
    for chain in definition["chains"]:
        if str(chain["chain"]) == "0":
            chain["segments"][0]["instance"] = "u_slice1"
            break
    else:
        sys.exit(f"{source}: no chain 0")
    json.dump(definition, open(target, "w"))


if __name__ == "__main__":
    case, *paths = sys.argv[1:]
    {"lef-direction": lef_direction, "lib-missing": lib_missing, "gds-unmerged": gds_unmerged,
     "scan-group": scan_group}[case](*paths)
