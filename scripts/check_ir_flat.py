#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import os
import re
import sys
import time
import tomllib

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

NETS = ("VDD", "VSS")
LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
          "M8", "V8", "M9", "V9", "Pad", "pin"]
# The kit gives M8 and M9 no resistance; sign-off takes 0.01 kohm/um at
# their minimum width, 0.4 ohm a square.
UPPER_OHMS_PER_UM = {"M8": 10.0, "M9": 10.0}
JUNCTION_OHMS = 1e-4


def fail(message):
    print(f"CHECK IR FLAT FAIL: {message}")
    sys.exit(1)


# KIT
def read_kit(tech_lef, set_rc):
    """Ohms a square of each metal and ohms a cut of each via layer."""
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths and words[2:] == [";"]:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    per_um, per_cut = dict(UPPER_OHMS_PER_UM), {}
    for line in open(set_rc):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            per_um[match.group(1)] = float(match.group(2)) * 1000.0
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            per_cut[match.group(1)] = float(match.group(2)) * 1000.0
    sheet = {name: per_um[name] * widths[name] for name in per_um if name in widths}
    for name in ("M%d" % index for index in range(1, 10)):
        if name not in sheet:
            fail(f"no resistance for {name} in {set_rc} or {tech_lef}")
    for name in ("V%d" % index for index in range(1, 9)):
        if name not in per_cut:
            fail(f"no resistance for {name} in {set_rc}")
    return sheet, per_cut


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_power(path, macro_mw):
    """Watts of each instance with power; a macro adds its configured mW."""
    watts = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path} is not a power table")
        for row in rows:
            total = float(row[-1]) + macro_mw.get(row[1], 0.0) / 1000.0
            if total > 0:
                watts[row[0]] = total
    return watts


def read_supply(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        for line in handle:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    fail(f"no voltage_map of VDD in {liberty}")


def read_macro_mw(configuration):
    with open(configuration, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return dict(power.get("macro_mw", {}))


def read_sources(configuration):
    with open(configuration, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            fail(f"{configuration} has no feed points for {net}")
    return {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in NETS}


# DEF
def read_def(path):
    """Units, die, vias, components and the supply nets' wires and vias."""
    units, die = 1000, None
    vias, components, shapes = {}, [], {net: ([], []) for net in NETS}
    section, net, via_name, via_text = None, None, None, ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers[:4])
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "vias":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    via_name, via_text = match.group(1), ""
                via_text += line
                if line.rstrip().endswith(";") and via_name:
                    vias[via_name] = parse_via(via_text)
                    via_name = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            elif section == "special":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1) if match.group(1) in NETS else None
                    continue
                if net is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+)[^)]*\) (.*)$", line)
                if not match:
                    continue
                layer, width, x, y, rest = match.groups()
                x, y = int(x) / units, int(y) / units
                end = re.match(r"\( (\S+) (\S+)(?: \S+)? \)", rest.strip())
                if end:
                    x2 = x if end.group(1) == "*" else int(end.group(1)) / units
                    y2 = y if end.group(2) == "*" else int(end.group(2)) / units
                    followpin = "FOLLOWPIN" in line
                    shapes[net][0].append((layer, int(width) / units, x, y, x2, y2, followpin))
                else:
                    shapes[net][1].append((rest.strip().rstrip(";").split()[0], x, y))
    if die is None:
        fail(f"{path} has no DIEAREA")
    return units, die, vias, components, shapes


def parse_via(text):
    """(bottom metal, top metal, cut layer, cut count) of a DEF via."""
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if match:
        bottom, cut, top = match.groups()
        size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
        rows, columns = [int(value) for value in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()]
        return bottom, top, cut, rows * columns * cut_weight(*size)
    layers, count = [], 0.0
    for layer, left, bottom_y, right, top_y in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        if layer.startswith("V"):
            cut = layer
            count += cut_weight(int(right) - int(left), int(top_y) - int(bottom_y))
        elif layer not in layers:
            layers.append(layer)
    layers.sort(key=LAYERS.index)
    return layers[0], layers[-1], cut, count


def cut_weight(width, height):
    """A bar counts as the kit's cut classes count it: its length over its width, less one."""
    short, long = sorted((width, height))
    ratio = round(long / short)
    return 1.0 if ratio <= 1 else float(ratio - 1)


def place(orient, width, height, origin_x, origin_y):
    """A function from a master's coordinates to the parent's."""
    flips = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}
    if orient not in flips:
        fail(f"orientation {orient} of a slice copy is not handled")
    sign_x, sign_y = flips[orient]

    def transform(x, y):
        return (origin_x + (x if sign_x > 0 else width - x), origin_y + (y if sign_y > 0 else height - y))
    return transform


# NETWORK
class Network:
    """Wires as resistor chains between the points attached to them."""

    def __init__(self, sheet, per_cut):
        self.sheet, self.per_cut = sheet, per_cut
        self.wires = []          # layer, width, x1, y1, x2, y2, owner, ohms a square
        self.attach_wire, self.attach_position = [], []
        self.point_keys = {}
        self.edges = []          # node, node, ohms
        self.aliases = {}

    def add_wire(self, layer, width, x1, y1, x2, y2, owner, sheet=None):
        x1, y1, x2, y2 = (round(value, 4) for value in (x1, y1, x2, y2))
        if (x1, y1) > (x2, y2):
            x1, y1, x2, y2 = x2, y2, x1, y1
        self.wires.append((layer, width, x1, y1, x2, y2, owner, sheet or self.sheet[layer]))
        return len(self.wires) - 1

    def build_index(self):
        """Per layer and direction: wires by their centre line."""
        lines = {}
        for number, (layer, width, x1, y1, x2, y2, _, _) in enumerate(self.wires):
            along_x = y1 == y2 and x2 != x1
            for name in [layer] + self.aliases.get(number, []):
                key = (name, "h", y1) if along_x else (name, "v", x1)
                lines.setdefault(key, []).append(number)
        self.lines = {}
        for key, numbers in lines.items():
            start = 2 if key[1] == "h" else 3
            numbers.sort(key=lambda n: self.wires[n][start] - self.wires[n][1] / 2)
            starts = [self.wires[n][start] - self.wires[n][1] / 2 for n in numbers]
            reach = max(self.wires[n][1] for n in numbers) / 2
            longest = max(self.wires[n][4] - self.wires[n][2] + self.wires[n][5] - self.wires[n][3]
                          + self.wires[n][1] for n in numbers)
            self.lines[key] = (starts, numbers, reach, longest)
        self.centres = {}
        for layer, direction, centre in self.lines:
            self.centres.setdefault((layer, direction), []).append(centre)
        for values in self.centres.values():
            values.sort()

    def find_wire(self, layer, x, y, skip=None):
        x, y = round(x, 4), round(y, 4)
        for direction, across, along in (("h", y, x), ("v", x, y)):
            centres = self.centres.get((layer, direction))
            if not centres:
                continue
            low = bisect.bisect_left(centres, across - 1.0)
            high = bisect.bisect_right(centres, across + 1.0)
            for centre in sorted(centres[low:high], key=lambda value: abs(value - across)):
                starts, numbers, reach, longest = self.lines[(layer, direction, centre)]
                if abs(centre - across) > reach + 1e-9:
                    continue
                position = bisect.bisect_right(starts, along + 1e-9)
                for candidate in range(position - 1, -1, -1):
                    number = numbers[candidate]
                    _, width, x1, y1, x2, y2, _, _ = self.wires[number]
                    if number == skip or abs(centre - across) > width / 2 + 1e-9:
                        continue
                    end = (x2 if direction == "h" else y2) + width / 2
                    if along <= end + 1e-9:
                        return number
                    if along - starts[candidate] > longest + 1e-9:
                        break
        return None

    def attach_to(self, number, x, y):
        _, _, x1, y1, x2, y2, _, _ = self.wires[number]
        self.attach_wire.append(number)
        self.attach_position.append(round(x if y1 == y2 and x2 != x1 else y, 4))
        return ("w", len(self.attach_wire) - 1)

    def attach(self, layer, x, y):
        """The node of a point: on the wire under it, or a bare point."""
        number = self.find_wire(layer, x, y)
        if number is not None:
            return self.attach_to(number, x, y)
        key = (layer, round(x, 4), round(y, 4))
        return ("p", self.point_keys.setdefault(key, len(self.point_keys)))


def build(network, shapes_by_owner):
    """Wires, then vias and junctions between touching wires."""
    for owner, (wires, _, transform, _) in shapes_by_owner.items():
        rails, lines = {}, {}
        for layer, width, x1, y1, x2, y2, followpin in wires:
            if width <= 0:
                continue
            (x1, y1), (x2, y2) = transform(x1, y1), transform(x2, y2)
            if followpin and layer in ("M1", "M2"):
                # An M2 rail over an M1 rail is joined to it by a cut every
                # 36 nm, so the pair is one conductor with both sheets.
                key = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                rails.setdefault(key, []).append((layer, width))
                continue
            key = (layer, width, "h", round(y1, 4)) if y1 == y2 and x1 != x2 else (layer, width, "v", round(x1, 4))
            low, high = (min(x1, x2), max(x1, x2)) if key[2] == "h" else (min(y1, y2), max(y1, y2))
            lines.setdefault(key, []).append((round(low, 4), round(high, 4)))
        # Copies and overlaps of one strap are one conductor.
        for (layer, width, direction, centre), spans in lines.items():
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            for low, high in merged:
                if direction == "h":
                    network.add_wire(layer, width, low, centre, high, centre, owner)
                else:
                    network.add_wire(layer, width, centre, low, centre, high, owner)
        for (x1, y1, x2, y2), parts in rails.items():
            conductance = sum(width / network.sheet[layer] for layer, width in parts)
            width = max(width for _, width in parts)
            number = network.add_wire("M1", width, x1, y1, x2, y2, owner, sheet=width / conductance)
            network.aliases[number] = sorted({layer for layer, _ in parts} - {"M1"})
    network.build_index()

    edges = []
    missing = set()
    for owner, (_, vias, transform, table) in shapes_by_owner.items():
        for name, x, y in vias:
            if name not in table:
                missing.add(name)
                continue
            bottom, top, cut, count = table[name]
            x, y = transform(x, y)
            ohms = network.per_cut.get(cut, network.per_cut.get("V8")) / count
            edges.append((network.attach(bottom, x, y), network.attach(top, x, y), ohms))
    if missing:
        fail(f"via definitions missing: {', '.join(sorted(missing))}")

    # Ends of a wire that lie on another wire of its layer are joined to it.
    for number, (layer, width, x1, y1, x2, y2, _, _) in enumerate(network.wires):
        for x, y in ((x1, y1), (x2, y2)):
            other = network.find_wire(layer, x, y, skip=number)
            if other is not None:
                edges.append((network.attach_to(number, x, y), network.attach_to(other, x, y), JUNCTION_OHMS))
    network.edges = edges


def solve(network, loads, sources, fixed_layer=None):
    """Drop of every node below the supply (or rise above ground)."""
    attach_wire = np.asarray(network.attach_wire, dtype=np.int64)
    attach_position = np.round(np.asarray(network.attach_position, dtype=np.float64), 4)

    # Nodes on wires: one per distinct position on each wire.
    order = np.lexsort((attach_position, attach_wire))
    keys_wire, keys_position = attach_wire[order], attach_position[order]
    new = np.ones(len(order), dtype=bool)
    new[1:] = (keys_wire[1:] != keys_wire[:-1]) | (keys_position[1:] != keys_position[:-1])
    node_of_sorted = np.cumsum(new) - 1
    wire_nodes = int(node_of_sorted[-1]) + 1 if len(order) else 0
    node_of_attach = np.empty(len(order), dtype=np.int64)
    node_of_attach[order] = node_of_sorted
    node_wire, node_position = keys_wire[new], keys_position[new]
    count = wire_nodes + len(network.point_keys)

    def node(reference):
        kind, value = reference
        return node_of_attach[value] if kind == "w" else wire_nodes + value

    rows, columns, conductances = [], [], []
    same = node_wire[1:] == node_wire[:-1]
    first = np.nonzero(same)[0]
    widths = np.array([wire[1] for wire in network.wires])
    sheets = np.array([wire[7] for wire in network.wires])
    lengths = node_position[first + 1] - node_position[first]
    ohms = sheets[node_wire[first]] * np.maximum(lengths, 1e-4) / widths[node_wire[first]]
    rows.append(first)
    columns.append(first + 1)
    conductances.append(1.0 / ohms)
    edge_a = np.array([node(a) for a, _, _ in network.edges], dtype=np.int64)
    edge_b = np.array([node(b) for _, b, _ in network.edges], dtype=np.int64)
    edge_ohms = np.array([value for _, _, value in network.edges])
    rows.append(edge_a)
    columns.append(edge_b)
    conductances.append(1.0 / edge_ohms)
    a, b, g = np.concatenate(rows), np.concatenate(columns), np.concatenate(conductances)
    keep = a != b
    a, b, g = a[keep], b[keep], g[keep]
    matrix = scipy.sparse.coo_matrix((np.concatenate([-g, -g, g, g]),
                                      (np.concatenate([a, b, a, b]), np.concatenate([b, a, a, b]))),
                                     shape=(count, count)).tocsr()

    current = np.zeros(count)
    for reference, amperes in loads:
        current[node(reference)] += amperes
    fixed = np.zeros(count, dtype=bool)
    for reference in sources:
        fixed[node(reference)] = True
    if fixed_layer:
        on_layer = np.array([wire[0] == fixed_layer for wire in network.wires])
        fixed[:wire_nodes] |= on_layer[node_wire]

    # Current on an island without a feed point has no path and fails.
    labels = scipy.sparse.csgraph.connected_components(matrix, directed=False)[1]
    fed = np.zeros(labels.max() + 1, dtype=bool)
    fed[labels[fixed]] = True
    floating = ~fed[labels]
    lost = current[floating].sum()
    free = ~fixed & ~floating
    drop = np.zeros(count)
    reduced = matrix[free][:, free].tocsc()
    drop[free] = scipy.sparse.linalg.spsolve(reduced, current[free])
    drop[floating] = np.nan
    return drop, node_wire, node_position, wire_nodes, lost, count


def analyse(args, net, sheet, per_cut, sizes, owners, cells, owner_names, copies, slice_width, slice_height,
            feed_points=None, fixed_layer=None, points=()):
    network = Network(sheet, per_cut)
    build(network, owners)

    # LOADS
    # A cell draws its current from the rails of the net along its bottom
    # and top edges, a macro from its pins' vias in equal parts. A macro's
    # pins are the M4 points that only a via from above reaches.
    loads, unplaced = [], 0.0
    degree = {}
    for a, b, _ in network.edges:
        for kind, value in (a, b):
            if kind == "p":
                degree[value] = degree.get(value, 0) + 1
    pin_points = [(x, y, index) for (layer, x, y), index in network.point_keys.items()
                  if layer == "M4" and degree.get(index, 0) == 1]
    pin_x = np.array([point[0] for point in pin_points])
    pin_y = np.array([point[1] for point in pin_points])
    pin_index = np.array([point[2] for point in pin_points], dtype=np.int64)
    for components, watts, transform, owner in cells:
        for name, master, x, y, orient in components:
            power = watts.get(name)
            if not power or master == args.slice_master:
                continue
            width, height = sizes.get(master, (None, None))
            if width is None:
                fail(f"no size for {master}")
            amperes = power * args.scale / args.supply
            if height > 2.0:
                corners = [transform(x, y), transform(x + width, y + height)]
                left, right = sorted(corner[0] for corner in corners)
                bottom, top = sorted(corner[1] for corner in corners)
                pins = pin_index[(pin_x >= left) & (pin_x <= right) & (pin_y >= bottom) & (pin_y <= top)]
                if len(pins) == 0:
                    unplaced += amperes
                for index in pins:
                    loads.append((("p", int(index)), amperes / len(pins)))
                continue
            centre = x + width / 2
            found = []
            for edge in (y, y + height):
                tx, ty = transform(centre, edge)
                number = network.find_wire("M1", tx, ty)
                if number is not None and network.wires[number][6] == owner:
                    found.append(network.attach("M1", tx, ty))
            if not found:
                unplaced += amperes
            for reference in found:
                loads.append((reference, amperes / len(found)))
    # A lumped pin: its points are tied to one node that draws the current.
    for (pin_x, pin_y), layer, x, y, amperes in points:
        if network.find_wire(layer, x, y) is None:
            fail(f"{net}: pin point ({x}, {y}) on {layer} lies on no wire")
        node = ("p", network.point_keys.setdefault(("pin", pin_x, pin_y), len(network.point_keys)))
        network.edges.append((node, network.attach(layer, x, y), JUNCTION_OHMS))
        loads.append((node, amperes))
    total = sum(amperes for _, amperes in loads) + unplaced
    if unplaced > 1e-6 * total:
        fail(f"{net}: {unplaced * 1000:.3f} mA of cells found no rail or pin")

    # FEED POINTS
    feeds = []
    for layer, x, y in feed_points or []:
        if network.find_wire(layer, x, y) is None:
            fail(f"{net} feed point ({x}, {y}) on {layer} lies on no wire")
        feeds.append(network.attach(layer, x, y))

    drop, node_wire, node_position, wire_nodes, lost, count = solve(network, loads, feeds, fixed_layer)
    if lost > 1e-9:
        fail(f"{net}: {lost * 1000:.3f} mA drawn on wires that no feed point reaches")

    # NODE TABLE
    wires = network.wires
    layer_of = np.array([LAYERS.index(wire[0]) for wire in wires])
    owner_of = np.array([owner_names.index(wire[6]) for wire in wires])
    horizontal = np.array([wire[3] == wire[5] and wire[4] != wire[2] for wire in wires])
    centre_x = np.array([wire[2] for wire in wires])
    centre_y = np.array([wire[3] for wire in wires])
    xs = np.where(horizontal[node_wire], node_position, centre_x[node_wire])
    ys = np.where(horizontal[node_wire], centre_y[node_wire], node_position)
    points = sorted(network.point_keys, key=network.point_keys.get)
    point_x = np.array([key[1] for key in points])
    point_y = np.array([key[2] for key in points])
    point_layer = np.array([LAYERS.index(key[0]) for key in points], dtype=np.int64)
    point_owner = np.zeros(len(points), dtype=np.int64)
    for index, (name, x, y, orient) in enumerate(copies):
        inside = (point_x >= x) & (point_x <= x + slice_width) & (point_y >= y) & (point_y <= y + slice_height)
        point_owner[inside] = index + 1
    return dict(drop=drop, x=np.concatenate([xs, point_x]), y=np.concatenate([ys, point_y]),
                layer=np.concatenate([layer_of[node_wire], point_layer]),
                owner=np.concatenate([owner_of[node_wire], point_owner]), owners=owner_names,
                nodes=count, current=total)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--grid-def", help="a DEF whose supply nets replace the top's, for trials of a grid")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-master", default="lltlb_slice")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--set-rc", required=True, help="the kit's layer and via resistances")
    parser.add_argument("--configuration", required=True, help="the top's sign-off configuration, for its feed points")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power run")
    parser.add_argument("--slice-power", required=True, help="instances.tsv of the slice's power run")
    parser.add_argument("--slice-power-config", required=True, help="the slice's power configuration, for macro_mw")
    parser.add_argument("--top-power-config", help="the top's power configuration, for macro_mw")
    parser.add_argument("--supply-liberty", required=True, help="a Liberty file of the power runs' corner, for the supply")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--lump", action="store_true",
                        help="put each slice copy's current on its pin rows as sign-off's analysis does")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    for path in [args.top_def, args.slice_def, args.set_rc, args.configuration, args.top_power,
                 args.slice_power, args.slice_power_config, args.supply_liberty] + args.lefs:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    args.supply = read_supply(args.supply_liberty)
    sheet, per_cut = read_kit(args.lefs[0], args.set_rc)
    sizes = read_sizes(args.lefs[1:])
    sources = read_sources(args.configuration)
    slice_watts = read_power(args.slice_power, read_macro_mw(args.slice_power_config))
    top_watts = read_power(args.top_power, read_macro_mw(args.top_power_config) if args.top_power_config else {})
    _, die, top_vias, top_components, top_shapes = read_def(args.top_def)
    if args.grid_def:
        _, _, top_vias, _, top_shapes = read_def(args.grid_def)
    _, slice_die, slice_vias, slice_components, slice_shapes = read_def(args.slice_def)
    slice_width, slice_height = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
    copies = [(name, x, y, orient) for name, master, x, y, orient in top_components if master == args.slice_master]
    if not copies:
        fail(f"no instance of {args.slice_master} in {args.top_def}")
    for name, *_ in copies:
        top_watts.pop(name, None)
    print(f"read in {time.time() - started:.0f} s: {len(copies)} slice copies, "
          f"top {sum(top_watts.values()) * 1000:.2f} mW, slice {sum(slice_watts.values()) * 1000:.2f} mW each")

    def identity(x, y):
        return x, y

    transforms = {name: place(orient, slice_width, slice_height, x, y) for name, x, y, orient in copies}
    owner_names = ["top"] + [name for name, *_ in copies]
    results, alone = {}, {}
    for net in NETS:
        owners = {"top": (top_shapes[net][0], top_shapes[net][1], identity, top_vias)}
        cells = [(top_components, top_watts, identity, "top")]
        points = []
        for name, *_ in copies:
            if args.lump:
                # Sign-off's reading: each copy's current drawn from one node
                # tied to both ends and the middle of every M6 pin row, its
                # own grid left out.
                pins = [wire for wire in slice_shapes[net][0] if wire[0] == "M6" and wire[1] > 0]
                centre = transforms[name](slice_width / 2, slice_height / 2)
                amperes = sum(slice_watts.values()) * args.scale / args.supply
                for _, _, x1, y1, x2, y2, _ in pins:
                    for x in (x1, (x1 + x2) / 2, x2):
                        points.append((centre, "M6", *transforms[name](x, y1), amperes))
                        amperes = 0.0
                owners[name] = (pins, [], transforms[name], slice_vias)
                continue
            owners[name] = (slice_shapes[net][0], slice_shapes[net][1], transforms[name], slice_vias)
            cells.append((slice_components, slice_watts, transforms[name], name))
        results[net] = analyse(args, net, sheet, per_cut, sizes, owners, cells, owner_names, copies,
                               slice_width, slice_height, feed_points=sources[net], points=points)
        print(f"{net}: {results[net]['nodes']} nodes, {results[net]['current'] * 1000:.2f} mA, "
              f"{time.time() - started:.0f} s")

        # The slice alone, fed at its own M6 pins, as its own sign-off reads it.
        alone[net] = analyse(args, net, sheet, per_cut, sizes,
                             {"slice": (slice_shapes[net][0], slice_shapes[net][1], identity, slice_vias)},
                             [(slice_components, slice_watts, identity, "slice")], ["slice"], [],
                             slice_width, slice_height, fixed_layer="M6")
    report(args, results, alone, die, started)


def report(args, results, alone, die, started):
    lines, figures, failed = [], [], False
    for net in NETS:
        result = results[net]
        drop = result["drop"]
        worst = int(np.nanargmax(drop))
        percent = drop[worst] / args.supply * 100
        status = "PASS" if percent <= args.limit_pct else "FAIL"
        failed |= status == "FAIL"

        # The top's share is the worst drop on a slice's M6 pins; the slice's
        # is its own grid's drop with those pins held at the supply.
        pins = (result["layer"] == LAYERS.index("M6")) & (result["owner"] > 0)
        pin_worst = int(np.nanargmax(np.where(pins, drop, -1.0)))
        own = alone[net]["drop"]
        strip = result["owner"] == 0
        lines.append(f"{args.mode} {net}: {percent:.3f}% ({drop[worst] * 1000:.2f} mV) at "
                     f"({result['x'][worst]:.3f}, {result['y'][worst]:.3f}) on "
                     f"{LAYERS[result['layer'][worst]]} of {result['owners'][result['owner'][worst]]}, "
                     f"at most {args.limit_pct}%: {status}")
        lines.append(f"    top, down to the slices' M6 pins: {drop[pin_worst] / args.supply * 100:.3f}% "
                     f"at ({result['x'][pin_worst]:.3f}, {result['y'][pin_worst]:.3f}) of "
                     f"{result['owners'][result['owner'][pin_worst]]}; "
                     f"strip and channels {np.nanmax(drop[strip]) / args.supply * 100:.3f}%")
        lines.append(f"    slice, from its M6 pins: {np.nanmax(own) / args.supply * 100:.3f}%")
        lines.append(f"    {result['current'] * 1000:.2f} mA at {args.scale} times the workload's power, "
                     f"{result['nodes']} nodes, {time.time() - started:.0f} s")
        figures.append(f"{net} {percent:.3f}%")
        write_nodes(os.path.join(args.out, f"{net}.drop.csv"), result)
        write_picture(os.path.join(args.out, f"{net}.png"), result, die,
                      f"{args.mode} {net} {percent:.3f}% {drop[worst] * 1000:.2f} mV")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    verdict = "FAIL" if failed else "PASS"
    print(f"CHECK IR FLAT {args.mode} {verdict}: {', '.join(figures)} (at most {args.limit_pct}% at "
          f"{args.scale} times the workload's power)")
    sys.exit(1 if failed else 0)


def write_nodes(path, result):
    drop = result["drop"]
    with open(path, "w") as handle:
        handle.write("layer,owner,x_um,y_um,drop_mv\n")
        order = np.argsort(-np.nan_to_num(drop, nan=-1))
        for index in order:
            if np.isnan(drop[index]):
                continue
            handle.write(f"{LAYERS[result['layer'][index]]},{result['owners'][result['owner'][index]]},"
                         f"{result['x'][index]:.3f},{result['y'][index]:.3f},{drop[index] * 1000:.4f}\n")


def write_picture(path, result, die, title):
    """The worst drop among the nodes of each pixel, the worst figure in the title."""
    left, bottom, right, top = die
    pitch = (right - left) / ir_map.TARGET_WIDTH
    columns = int((right - left) / pitch) + 1
    rows = int((top - bottom) / pitch) + 1
    drop = np.nan_to_num(result["drop"], nan=0.0)
    grid = np.full((rows, columns), -1.0)
    row = np.clip(rows - 1 - ((result["y"] - bottom) / pitch).astype(int), 0, rows - 1)
    column = np.clip(((result["x"] - left) / pitch).astype(int), 0, columns - 1)
    np.maximum.at(grid, (row, column), drop)
    scale = drop.max() if drop.max() > 0 else 1.0
    # Gaps between rails take the worst of their neighbours.
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)
    margin, bar_height, size = 20, 24, 2
    title_height = 7 * size + margin
    image_width = columns + 2 * margin
    image_height = title_height + rows + 3 * margin + bar_height + 7 * size + margin
    image = [[ir_map.BACKGROUND] * image_width for _ in range(image_height)]
    ir_map.draw_text(image, margin, margin // 2, title, size)
    for y in range(rows):
        image[title_height + y][margin:margin + columns] = [
            ir_map.EMPTY if value < 0 else ir_map.colour(value / scale) for value in grid[y]]
    bar_top = title_height + rows + margin
    for x in range(columns):
        pixel = ir_map.colour(x / max(columns - 1, 1))
        for y in range(bar_height):
            image[bar_top + y][margin + x] = pixel
    label_top = bar_top + bar_height + margin // 2
    ir_map.draw_text(image, margin, label_top, "0 mV", size)
    label = f"{scale * 1000:.2f} mV"
    ir_map.draw_text(image, margin + columns - len(label) * 6 * size, label_top, label, size)
    ir_map.write_png(path, image)


if __name__ == "__main__":
    main()
