#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

# TARGETS
SLICE_UTILIZATION_PCT = 53.0          # routed, cells, taps and macros over the core
# Growth from the placed scan netlist to routing. The low end is the 5.8%
# measured on the frozen outline (50.0% placed, 52.9% routed), below the 8%
# that the kit's notes give, because the tree and hold buffers were sized
# into that outline from its first full pass.
UTILIZATION_GROWTH = (1.05, 1.24)
CHAIN_LIMIT = 600
SLICE_PIN_LAYER = "M5"
TOP_LAYERS = {"lltlb_slice": "M6", "lltlb_top": "M7"}
TOP_CHANNEL_MAX_UM = 12.0
# way: DEF orientation and the edge it is flush with (DEF writes MY as FN, R0 as N)
SLICE_WAYS = {0: ("FN", "west"), 1: ("N", None), 2: ("FN", None), 3: ("N", "east")}
BUFFER_CELLS = re.compile(r"^(BUFx|INVx|HB\dx|CKINVDCx)")
CLOCK_PASS_CELLS = re.compile(r"^(BUFx|INVx|HB\dx|CKINVDCx|ICGx)")
SCAN_CELLS = re.compile(r"^SDFH")
TAP_CELLS = re.compile(r"^TAPCELL")
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE_UM = 0.005


class InputError(Exception):
    pass


# LAYER NAMES
def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"unknown metal layer name {name}")
    return int(match.group(1))


# DEF READER
def def_statements(text):
    """Yield the DEF as statements split at semicolons, comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


class Def:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        self.sections = set()
        self.parse(list(def_statements(text)))
        for need, what in ((self.units, "UNITS"), (self.die, "DIEAREA")):
            if need is None:
                raise InputError(f"{path}: no {what} statement")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in self.sections:
                raise InputError(f"{path}: no {section} section")

    def um(self, value):
        return float(value) / self.units

    def parse(self, statements):
        index = 0
        while index < len(statements):
            words = statements[index]
            head = words[0]
            if head == "UNITS":
                self.units = float(words[3])
            elif head == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if len(points) != 2:
                    raise InputError(f"{self.path}: the die is not a rectangle")
                xs = [self.um(x) for x, _ in points]
                ys = [self.um(y) for _, y in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                self.rows.append(words)
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS",
                          "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                          "FILLS", "PINPROPERTIES", "STYLES"):
                end = index + 1
                while end < len(statements) and statements[end][:2] != ["END", head]:
                    end += 1
                if end == len(statements):
                    raise InputError(f"{self.path}: section {head} has no END")
                body = statements[index + 1:end]
                getattr(self, "read_" + head.lower(), lambda body: None)(body)
                self.sections.add(head)
                index = end
            index += 1

    def read_components(self, body):
        for words in body:
            if words[0] != "-":
                raise InputError(f"{self.path}: cannot read component {' '.join(words[:4])}")
            name, master = words[1], words[2]
            entry = {"master": master, "placed": False, "halo": None}
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["placed"] = True
                    entry["x"] = self.um(words[position + 2])
                    entry["y"] = self.um(words[position + 3])
                    entry["orient"] = words[position + 5]
                elif word == "HALO":
                    values = [w for w in words[position + 1:position + 6] if re.fullmatch(r"-?\d+", w)]
                    entry["halo"] = [self.um(v) for v in values[:4]]
            self.components[name] = entry

    def read_pins(self, body):
        for words in body:
            if words[0] != "-":
                raise InputError(f"{self.path}: cannot read pin {' '.join(words[:4])}")
            text = " ".join(words)
            name = words[1]
            use = re.search(r"\+ USE (\w+)", text)
            pin = {"use": use.group(1) if use else "SIGNAL", "shapes": [],
                   "direction": (re.search(r"\+ DIRECTION (\w+)", text) or [None, None])[1]}
            # Each port has one LAYER rectangle and one placement.
            for port in re.split(r"\+ PORT", text):
                layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if layer and place:
                    x, y = (self.um(v) for v in place.groups()[:2])
                    box = [self.um(v) for v in layer.groups()[1:]]
                    orient = place.group(3)
                    corners = [rotate(box[0], box[1], orient), rotate(box[2], box[3], orient)]
                    pin["shapes"].append((layer.group(1),
                                          x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
            self.pins[name] = pin

    def read_nets(self, body):
        for words in body:
            if words[0] != "-":
                raise InputError(f"{self.path}: cannot read net {' '.join(words[:4])}")
            text = " ".join(words)
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", text.split("+")[0])
            self.nets[name] = [(inst, pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text):
                self.wire_layers.add(layer)

    def read_specialnets(self, body):
        for words in body:
            text = " ".join(words)
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD\s+\S+)\s+(M\d+)", text):
                self.special_layers.add(layer)


def rotate(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# LEF READER
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes


# SETTINGS READER
def read_settings(path):
    """Source the flow's settings in tclsh and return its scalar variables."""
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    script = ("source [lindex $argv 0]\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path"
              " tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform errorInfo errorCode}} continue\n"
              "  puts [list $name [string map {\"\\n\" \" \"} [set $name]]]\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"tclsh cannot source {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        split = tcl_list(line)
        if len(split) == 2:
            settings[split[0]] = split[1]
    return settings


def tcl_list(text):
    """Split one level of a Tcl list: braces group, nothing else is special."""
    items, depth, current, started = [], 0, "", False
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if started or current:
                items.append(current)
            current, started = "", False
        else:
            current += char
            started = True
    if started or current:
        items.append(current)
    return items


def setting(settings, name):
    if name not in settings:
        raise InputError(f"the flow's settings have no {name}")
    return settings[name]


# CHECKS
class Report:
    """Results by item; a miss listed in the pending file as floorplan_ITEM is open, not failed."""

    def __init__(self, pending):
        self.pending = pending
        self.failures = 0
        self.missed = set()
        self.judged = set()

    def result(self, name, passed, text):
        key = f"floorplan_{name}"
        self.judged.add(key)
        if passed:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "OPEN"
            self.missed.add(key)
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict:<5} {name:<14} {text}")

    def finish(self):
        for key in sorted(self.pending):
            if key in self.judged and key not in self.missed:
                print(f"FAIL  {key} is pending but nothing under it fails: remove the row")
                self.failures += 1


def read_pending(path):
    if path is None:
        return set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")
            and line.split()[0].startswith("floorplan_")}


def core_box(layout, settings):
    values = [float(v) for v in tcl_list(setting(settings, "core_area"))]
    if len(values) != 4:
        raise InputError("core_area is not four numbers")
    return values


def check_utilization(report, layout, sizes, settings):
    x0, y0, x1, y1 = core_box(layout, settings)
    area = 0.0
    missing = set()
    for entry in layout.components.values():
        if entry["master"] not in sizes:
            missing.add(entry["master"])
            continue
        width, height, kind = sizes[entry["master"]]
        if kind in ("CORE", "BLOCK") or TAP_CELLS.match(entry["master"]):
            area += width * height
    if missing:
        raise InputError(f"no LEF size for {len(missing)} cells, such as {sorted(missing)[0]}")
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    low = SLICE_UTILIZATION_PCT / UTILIZATION_GROWTH[1]
    high = SLICE_UTILIZATION_PCT / UTILIZATION_GROWTH[0]
    report.result("utilization", low <= utilization <= high,
                  f"{utilization:.1f}% placed, {low:.1f}% to {high:.1f}% leaves the growth to "
                  f"{SLICE_UTILIZATION_PCT:.0f}% routed")


def macros(layout, sizes, pattern):
    found = []
    for name, entry in layout.components.items():
        size = sizes.get(entry["master"])
        if size and size[2] == "BLOCK" and re.search(pattern, name):
            if not entry["placed"]:
                raise InputError(f"macro {name} is not placed")
            width, height = size[:2]
            if entry["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            found.append((name, entry, (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)))
    return found


def check_halos(report, layout, sizes, settings, srams):
    halo = [float(v) for v in tcl_list(setting(settings, "sram_halo"))]
    if len(halo) != 2 or min(halo) <= 0:
        report.result("halo", False, f"the settings give the SRAMs no keep-out ({setting(settings, 'sram_halo')})")
        return
    intruders = []
    for name, entry in layout.components.items():
        size = sizes.get(entry["master"])
        if not size or size[2] != "CORE" or not entry["placed"] or TAP_CELLS.match(entry["master"]):
            continue
        box = (entry["x"], entry["y"], entry["x"] + size[0], entry["y"] + size[1])
        for sram, _, sbox in srams:
            keep = (sbox[0] - halo[0], sbox[1] - halo[1], sbox[2] + halo[0], sbox[3] + halo[1])
            if overlap(box, keep):
                intruders.append((name, sram))
    report.result("halo", not intruders,
                  f"{len(intruders)} cells inside the {halo[0]} x {halo[1]} um keep-out of the SRAMs"
                  + (f", such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def check_ways(report, layout, srams):
    found = {}
    for name, entry, box in srams:
        match = re.search(r"g_way\\?\[(\d+)\\?\]", name)
        if not match:
            report.result("ways", False, f"SRAM {name} names no way")
            return
        found[int(match.group(1))] = (name, entry, box)
    faults = []
    if sorted(found) != sorted(SLICE_WAYS):
        faults.append(f"ways {sorted(found)} placed, {sorted(SLICE_WAYS)} expected")
    for way, (orient, edge) in SLICE_WAYS.items():
        if way not in found:
            continue
        name, entry, box = found[way]
        if entry["orient"] != orient:
            faults.append(f"way {way} is {entry['orient']}, not {orient}")
        if edge == "west" and abs(box[0] - layout.die[0]) > TOLERANCE_UM:
            faults.append(f"way {way} stands {box[0] - layout.die[0]:.3f} um from the west edge")
        if edge == "east" and abs(layout.die[2] - box[2]) > TOLERANCE_UM:
            faults.append(f"way {way} stands {layout.die[2] - box[2]:.3f} um from the east edge")
        if box[1] + box[3] < layout.die[1] + layout.die[3]:
            faults.append(f"way {way} is not in the north band")
    order = [found[w][2][0] for w in sorted(found)]
    if order != sorted(order):
        faults.append("the ways are not in order from west to east")
    report.result("ways", not faults,
                  "; ".join(faults) if faults else "ways 0 to 3 MY, R0, MY, R0 from west to east, 0 and 3 flush")


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin["use"] not in SUPPLY_USES}


def check_slice_pins(report, layout, settings):
    faults = []
    pins = signal_pins(layout)
    if not pins:
        raise InputError("the DEF has no signal pins")
    if setting(settings, "pin_layer") != SLICE_PIN_LAYER:
        faults.append(f"the settings put the pins on {setting(settings, 'pin_layer')}")
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"{name} is not placed")
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer != SLICE_PIN_LAYER:
                faults.append(f"{name} is on {layer}")
            if abs(y0 - layout.die[1]) > TOLERANCE_UM:
                faults.append(f"{name} is not on the south edge (y {y0:.3f})")
    report.result("pins", not faults,
                  f"{len(faults)} faults, such as {faults[0]}" if faults else
                  f"{len(pins)} signal pins on the south edge on {SLICE_PIN_LAYER}")


def check_layers(report, layout, settings, level):
    top = layer_number(TOP_LAYERS[level])
    faults = []
    for name in ("routing_signal", "routing_clock"):
        span = setting(settings, name)
        match = re.fullmatch(r"(M\d+)-(M\d+)", span)
        if not match:
            raise InputError(f"{name} is not a layer range ({span})")
        if layer_number(match.group(2)) > top or layer_number(match.group(1)) < 1:
            faults.append(f"{name} is {span}")
    for pin in signal_pins(layout).values():
        for shape in pin["shapes"]:
            if layer_number(shape[0]) > top:
                faults.append(f"a pin on {shape[0]}")
                break
    above = sorted(layer for layer in layout.wire_layers if layer_number(layer) > top)
    if above:
        faults.append(f"signal wires on {', '.join(above)}")
    if level == "lltlb_slice":
        supply = sorted(layer for layer in layout.special_layers if layer_number(layer) > top)
        if supply:
            faults.append(f"supply wires on {', '.join(supply)}")
    report.result("layers", not faults,
                  "; ".join(faults) if faults else f"signal routing and pins within M1 to {TOP_LAYERS[level]}")


def check_slices(report, layout, sizes):
    slices = macros(layout, sizes, r"u_slice\d")
    faults = []
    if len(slices) != 8:
        faults.append(f"{len(slices)} slices placed, 8 expected")
    for name, entry, _ in slices:
        if entry["orient"] != "N":
            faults.append(f"{name} is {entry['orient']}")
    boxes = [box for _, _, box in slices]
    for a in boxes:
        east = [b[0] - a[2] for b in boxes if b[0] >= a[2] - TOLERANCE_UM and abs(b[1] - a[1]) < TOLERANCE_UM]
        north = [b[1] - a[3] for b in boxes if b[1] >= a[3] - TOLERANCE_UM and abs(b[0] - a[0]) < TOLERANCE_UM]
        for gap in (min(east, default=0.0), min(north, default=0.0)):
            if gap > TOP_CHANNEL_MAX_UM:
                faults.append(f"a {gap:.2f} um channel beside the slice at ({a[0]:.2f}, {a[1]:.2f})")
    report.result("slices", not faults,
                  "; ".join(faults) if faults else f"8 slices R0, channels at most {TOP_CHANNEL_MAX_UM} um")


# SCAN CHAINS
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
        self.output_pins = {"QN", "Q", "Y", "GCLK", "clk_out"}

    def net(self, inst, pin):
        return self.net_of.get((inst, pin))

    def driver_of(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif pin in self.output_pins:
                return inst, pin
        return None

    def master(self, inst):
        return self.layout.components[inst]["master"]


def follow_buffers(netlist, net, seen):
    """The scan loads of a net, looking through buffers and inverters."""
    found = []
    for inst, pin in netlist.layout.nets.get(net, []):
        if inst == "PIN":
            if re.fullmatch(r"scan_out\[\d+\]", pin):
                found.append(("PIN", pin))
            continue
        if inst in seen:
            continue
        master = netlist.master(inst)
        if SCAN_CELLS.match(master) and pin == "SI":
            found.append((inst, "SI"))
        elif BUFFER_CELLS.match(master) and pin == "A":
            seen.add(inst)
            found.extend(follow_buffers(netlist, netlist.net(inst, "Y"), seen))
        elif master == "lltlb_slice" and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append((inst, pin))
    return found


def clock_root(netlist, inst):
    """Follow a flop's clock back through buffers and clock gates to its root."""
    net = netlist.net(inst, "CLK")
    for _ in range(200):
        if net is None:
            return None
        driver = netlist.driver_of(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "PIN":
            return pin
        master = netlist.master(cell)
        if CLOCK_PASS_CELLS.match(master):
            net = netlist.net(cell, "CLK" if master.startswith("ICG") else "A")
            continue
        return cell
    return None


def trace_chains(layout, settings):
    """Each chain from its scan input pin: its flops, the slices it passes and where it ends."""
    netlist = Netlist(layout)
    in_port = setting(settings, "scan_in_port")
    starts = [name for name in layout.pins if re.fullmatch(rf"{in_port}\[\d+\]", name)]
    if not starts:
        raise InputError(f"the DEF has no {in_port} pins")
    chains = {}
    for start in starts:
        index = int(re.search(r"\[(\d+)\]", start).group(1))
        net = netlist.net("PIN", start)
        cells, slices, end, seen = [], [], None, set()
        while end is None:
            loads = follow_buffers(netlist, net, seen) if net else []
            if len(loads) != 1:
                end = f"{len(loads)} scan loads on net {net}"
            elif loads[0][0] == "PIN":
                end = loads[0][1]
            elif loads[0][0] in seen:
                end = f"a loop at {loads[0][0]}"
            elif loads[0][1] == "SI":
                seen.add(loads[0][0])
                cells.append(loads[0][0])
                net = netlist.net(loads[0][0], "QN")
            else:
                inst, pin = loads[0]
                seen.add(inst)
                slices.append(inst)
                net = netlist.net(inst, pin.replace("scan_in", "scan_out"))
        chains[index] = (cells, slices, end)
    return netlist, chains


def check_chains(report, layout, settings, level):
    if int(setting(settings, "scan_chain_limit")) > CHAIN_LIMIT:
        report.result("chain_limit", False, f"the settings allow {setting(settings, 'scan_chain_limit')} flops")
    out_port = setting(settings, "scan_out_port")
    netlist, chains = trace_chains(layout, settings)
    groups = group_of_chain(settings, level)
    faults = []
    if sorted(groups) != sorted(chains):
        faults.append(f"{len(chains)} scan input pins for the {len(groups)} chains of the settings")
    longest = 0
    for index, (cells, slices, end) in sorted(chains.items()):
        longest = max(longest, len(cells))
        if end != f"{out_port}[{index}]":
            faults.append(f"chain {index} ends at {end}")
        if len(cells) > CHAIN_LIMIT:
            faults.append(f"chain {index} holds {len(cells)} flops")
        expected = groups.get(index)
        if expected is None:
            faults.append(f"chain {index} belongs to no group")
        found = {}
        for cell in cells:
            found.setdefault(group_of_root(clock_root(netlist, cell), level, settings), []).append(cell)
        for inst in slices:
            number = re.search(r"u_slice(\d+)", inst)
            found.setdefault(str(int(number.group(1)) % 4) if number else inst, []).append(inst)
        if not found:
            faults.append(f"chain {index} holds no flop")
        for group, members in found.items():
            if group != expected:
                faults.append(f"chain {index} of group {expected} reaches {len(members)} cells of group {group},"
                              f" such as {members[0]}")
    chained = {cell for cells, _, _ in chains.values() for cell in cells}
    loose = [name for name, entry in layout.components.items()
             if SCAN_CELLS.match(entry["master"]) and name not in chained]
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")
    report.result("chains", not faults,
                  f"{len(faults)} faults, such as {faults[0]}" if faults else
                  f"{len(chains)} chains, the longest {longest} flops, each within its group")


def group_of_chain(settings, level):
    groups = {}
    if level == "lltlb_top":
        groups = {index: str((index // 12) % 4) for index in range(96)}
    pairs = tcl_list(setting(settings, "scan_groups"))
    for group, members in zip(pairs[0::2], pairs[1::2]):
        for index in tcl_list(members):
            groups[int(index)] = group
    return groups


def group_of_root(root, level, settings):
    if root is None:
        return "none"
    pairs = tcl_list(setting(settings, "scan_group_roots"))
    for group, patterns in zip(pairs[0::2], pairs[1::2]):
        for pattern in tcl_list(patterns):
            if fnmatch_name(root + "/", pattern):
                return group
    return root


def fnmatch_name(name, pattern):
    regex = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(regex, name.replace("\\", "")) is not None


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TOP_LAYERS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", help="the flow's settings (default flow/settings/LEVEL.tcl)")
    parser.add_argument("--pending", help="pending list whose floorplan_ITEM rows mark known misses")
    parser.add_argument("--lef", action="append",
                        help="LEF with cell sizes (default: the kit's cell LEFs, fakeram_256x128, and the slice's"
                             " abstract at the top)")
    options = parser.parse_args()

    try:
        settings = read_settings(options.settings or f"flow/settings/{options.level}.tcl")
        lefs = options.lef
        if not lefs:
            kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
            lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs.append(os.path.join(kit, "fakeram_256x128.lef"))
            if options.level == "lltlb_top":
                lefs.append("build/lltlb_slice/final/lltlb_slice.lef")
        sizes = lef_sizes(lefs)
        layout = Def(options.def_file)
        report = Report(read_pending(options.pending))
        if options.level == "lltlb_slice":
            srams = macros(layout, sizes, r"u_ram")
            if len(srams) != 4:
                raise InputError(f"{len(srams)} SRAMs in the DEF, 4 expected")
            check_utilization(report, layout, sizes, settings)
            check_halos(report, layout, sizes, settings, srams)
            check_ways(report, layout, srams)
            check_slice_pins(report, layout, settings)
        else:
            check_slices(report, layout, sizes)
        check_layers(report, layout, settings, options.level)
        check_chains(report, layout, settings, options.level)
        report.finish()
    except InputError as error:
        print(f"ERROR {error}")
        print("FLOORPLAN CHECK FAIL")
        return 2
    if report.failures:
        print(f"FLOORPLAN CHECK FAIL ({report.failures} missed)")
    elif report.missed:
        print(f"FLOORPLAN CHECK OPEN ({len(report.missed)} pending)")
    else:
        print("FLOORPLAN CHECK PASS")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
