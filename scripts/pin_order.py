#!/usr/bin/env python3
"""Pin order of a level from its final DEF, as a reStructuredText table.

Each bus (the pins of one port name, bits in brackets) becomes one row per
edge that it lies on, in order along the edge: the south and north edges from
west to east, the west and east edges from south to north. A row gives the
bus's width, direction, layer and the span of its pin centres. The table is
written for the integration notes; the notes say which run's DEF it came from.

Usage: pin_order.py --def FINAL.def --out TABLE.rst [--source TEXT]
"""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    """The signal pins with direction, layer and placement, the die and units."""
    units = die = None
    pins = []
    in_pins = False
    current = None
    with open(path) as file:
        for line in file:
            if not in_pins:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                match = DIE.match(line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1), "text": match.group(2)}
                pins.append(current)
            elif current is not None:
                current["text"] += " " + line.strip()
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not pins:
        fail(f"{path} has no PINS section")
    signal = []
    for pin in pins:
        if "+ SPECIAL" in pin["text"] or "USE POWER" in pin["text"] or "USE GROUND" in pin["text"]:
            continue
        placed = PLACED.search(pin["text"])
        layer = LAYER.search(pin["text"])
        direction = DIRECTION.search(pin["text"])
        if not (placed and layer and direction):
            fail(f"pin {pin['name']} has no placement, layer or direction")
        signal.append({
            "name": pin["name"],
            "x": int(placed.group(1)) / units,
            "y": int(placed.group(2)) / units,
            "layer": layer.group(1),
            "direction": direction.group(1).lower(),
        })
    return signal, [value / units for value in die]


def edge_of(pin, die, tolerance):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge, distance = min(distances.items(), key=lambda item: item[1])
    if distance > tolerance:
        fail(f"pin {pin['name']} at ({pin['x']}, {pin['y']}) lies on no edge")
    return edge


def bit_ranges(bits):
    """Bits as compact ranges, highest first: [35:0] or [7:4, 1]."""
    bits = sorted(bits, reverse=True)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        parts.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return "[" + ", ".join(parts) + "]"


def rows(pins, die, tolerance):
    groups = {}
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        edge = edge_of(pin, die, tolerance)
        along = pin["x"] if edge in ("south", "north") else pin["y"]
        group = groups.setdefault((edge, base), {"bits": [], "along": [], "layers": set(), "directions": set()})
        if bit is not None:
            group["bits"].append(bit)
        group["along"].append(along)
        group["layers"].add(pin["layer"])
        group["directions"].add(pin["direction"])
    table = []
    for (edge, base), group in groups.items():
        name = base + (bit_ranges(group["bits"]) if group["bits"] else "")
        table.append({
            "edge": edge,
            "name": name,
            "width": len(group["along"]),
            "direction": "/".join(sorted(group["directions"])),
            "layer": "/".join(sorted(group["layers"])),
            "first": min(group["along"]),
            "last": max(group["along"]),
        })
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    table.sort(key=lambda row: (order[row["edge"]], row["first"], row["last"], row["name"]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="", help="the run and commit of the DEF, for the table's caption")
    parser.add_argument("--tolerance-um", type=float, default=2.0)
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    table = rows(pins, die, args.tolerance_um)
    lines = [
        ".. Generated by scripts/pin_order.py from the final DEF; do not edit.",
        "",
        ".. list-table:: Signal pins by edge, in order along it"
        + (f" ({args.source})" if args.source else ""),
        "   :header-rows: 1",
        "   :widths: 8 40 8 10 8 26",
        "",
        "   * - edge",
        "     - port",
        "     - pins",
        "     - direction",
        "     - layer",
        "     - span along the edge (um)",
    ]
    for row in table:
        lines += [
            f"   * - {row['edge']}",
            f"     - ``{row['name']}``",
            f"     - {row['width']}",
            f"     - {row['direction']}",
            f"     - {row['layer']}",
            f"     - {row['first']:.3f} to {row['last']:.3f}",
        ]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    edges = {}
    for row in table:
        edges[row["edge"]] = edges.get(row["edge"], 0) + row["width"]
    print("pin_order: " + ", ".join(f"{edge} {count}" for edge, count in edges.items())
          + f" pins in {len(table)} rows to {args.out}")


if __name__ == "__main__":
    main()
