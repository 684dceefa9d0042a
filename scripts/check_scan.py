#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib

CHAIN_LIMIT = 600
SCAN_CELL = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
LOCKUP_CELL = re.compile(r"^DLLx\d_ASAP7_75t_(R|L|SL)$")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

# Group roots of the top: the four group clock muxes, and the fabric mux,
# which shifts on phase 0.
GROUP_ROOTS = [
    (re.compile(r"u_test_ctrl[./]group\[(\d)\][./]u_clock_mux[./]"), None),
    (re.compile(r"u_test_ctrl[./]u_fabric_clock_mux[./]"), 0),
]
# Flops that may stay out of the chains: the phase counter with its pacing
# flops, and the reset synchronizers.
UNSCANNED_ALLOWED = [
    re.compile(r"u_test_ctrl[./]johnson\["),
    re.compile(r"u_test_ctrl[./](scan_en_q|pace)\b"),
    re.compile(r"reset_sync[./]stage[12]"),
]

SLICE_MODULE = "lltlb_slice"
TOP_MODULE = "lltlb_top"
SLICES = 8


def plain(name):
    return name.replace("\\", "")


def bits_of(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [lib.Netlist.net_name(part) for part in lib.split_top(text[1:-1])]
    return [lib.Netlist.net_name(text)]


class Design:
    """A flat level with what drives each net."""

    def __init__(self, path, module, slice_ports=None):
        self.netlist = lib.Netlist(path, module)
        self.kit_ports = lib.kit_module_ports()
        self.drivers = {}
        self.inputs = {name for name, kind in self.netlist.ports.items() if kind == "input"}
        self.slice_ports = slice_ports or {}
        self.pins = {}
        for name, (cell, connections) in self.netlist.instances.items():
            self.pins[name] = self._pin_bits(cell, connections)
            for (pin, direction), net in self.pins[name].items():
                if direction == "output" and net is not None:
                    self.drivers[net] = (name, pin)
        for left, right in self.netlist.assigns:
            self.drivers[left] = ("=", right)
        self.raw_names = {plain(name): name for name in self.netlist.instances}

    def _pin_bits(self, cell, connections):
        bits = {}
        if cell == SLICE_MODULE:
            widths = self.slice_ports
        else:
            widths = None
        kit = self.kit_ports.get(re.sub(r"_(L|SL)$", "_R", cell))
        kit_direction = dict((port, direction) for direction, port in kit) if kit else {}
        for pin, text in connections.items():
            nets = bits_of(text) if text else []
            if widths is not None:
                width, direction = widths[pin]
                if len(nets) != width:
                    raise lib.CheckError(f"{cell} pin {pin} has {len(nets)} bits, expected {width}")
                for index, net in enumerate(nets):
                    bit = width - 1 - index
                    bits[(f"{pin}[{bit}]" if width > 1 else pin, direction)] = net
            elif cell.startswith("fakeram"):
                direction = "output" if pin.startswith("rd_out") else "input"
                for index, net in enumerate(nets):
                    bits[(f"{pin}[{len(nets) - 1 - index}]", direction)] = net
            else:
                if pin not in kit_direction:
                    raise lib.CheckError(f"pin {pin} of {cell} has no kit model")
                bits[(pin, kit_direction[pin])] = nets[0] if nets else None
        return bits

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        for (name, _), net in self.pins[instance].items():
            if name == pin:
                return net
        return None

    def trace_back(self, net):
        """Follow a net back through buffers and inverters."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, None, inversions)
            seen.add(net)
            if net in self.inputs:
                return ("port", net, None, inversions)
            if net is None or net not in self.drivers:
                return ("undriven", net, None, inversions)
            instance, pin = self.drivers[net]
            if instance == "=":
                net = pin
                continue
            cell = self.cell(instance)
            if BUFFER_CELL.match(cell):
                net = self.net(instance, "A")
                continue
            if INVERTER_CELL.match(cell):
                inversions += 1
                net = self.net(instance, "A")
                continue
            return ("cell", instance, pin, inversions)

    def clock_root(self, net, cache):
        """Group root of a clock net: (root, inversions)."""
        if net in cache:
            return cache[net]
        start = net
        inversions = 0
        root = None
        seen = set()
        while root is None:
            if net in seen:
                root = "loop"
                break
            seen.add(net)
            if net in cache:
                root, more = cache[net]
                inversions += more
                break
            if net in self.inputs:
                root = "port " + net
                break
            if net not in self.drivers:
                root = "undriven"
                break
            instance, pin = self.drivers[net]
            if instance == "=":
                net = pin
                continue
            for pattern, group in GROUP_ROOTS:
                found = pattern.search(plain(instance))
                if found:
                    root = "group %d" % (int(found.group(1)) if group is None else group)
                    break
            if root:
                break
            cell = self.cell(instance)
            if BUFFER_CELL.match(cell):
                net = self.net(instance, "A")
            elif INVERTER_CELL.match(cell):
                inversions += 1
                net = self.net(instance, "A")
            elif CLOCK_GATE_CELL.match(cell):
                net = self.net(instance, "CLK")
            else:
                root = f"cell {instance} ({cell})"
        cache[start] = (root, inversions)
        return cache[start]


def slice_port_widths(netlist):
    widths = {}
    for name, kind in netlist.ports.items():
        base = name.split("[")[0]
        width, direction = widths.get(base, (0, kind))
        widths[base] = (width + 1, kind)
    return widths


# CHAIN TRACE
def trace_chain(design, chain_in, chain_out, slice_chains):
    """Walk a chain back from its scan_out port. Returns a dict, or raises."""
    elements = []      # (kind, instance) from scan_out towards scan_in
    inversions = 0
    kind, where, pin, more = design.trace_back(chain_out)
    inversions += more
    problem = None
    visited = set()
    while True:
        if kind == "port":
            if where != chain_in:
                problem = f"reaches port {where}, not {chain_in}"
            break
        if kind != "cell":
            problem = f"{kind} net {where}"
            break
        if where in visited:
            problem = f"loops at {plain(where)}"
            break
        visited.add(where)
        cell = design.cell(where)
        if SCAN_CELL.match(cell) and pin == "QN":
            elements.append(("cell", where))
            inversions += 1
            kind, where_next, pin, more = design.trace_back(design.net(where, "SI"))
        elif LOCKUP_CELL.match(cell) and pin == "Q":
            elements.append(("lockup", where))
            kind, where_next, pin, more = design.trace_back(design.net(where, "D"))
        elif cell == SLICE_MODULE and pin.startswith("scan_out["):
            index = int(pin[len("scan_out["):-1])
            inner = slice_chains.get(index)
            if inner is None or inner["problem"]:
                problem = f"{plain(where)} chain {index} is broken inside the slice"
                break
            elements.append(("slice", (where, index)))
            inversions += inner["inversions"]
            kind, where_next, pin, more = design.trace_back(design.net(where, f"scan_in[{index}]"))
        else:
            problem = f"reaches {pin} of {plain(where)} ({cell})"
            break
        inversions += more
        where = where_next
    elements.reverse()
    return {"elements": elements, "inversions": inversions, "problem": problem}


def definition_chains(path):
    data = json.load(open(lib.need_file(path, "scan definition")))
    chains = {}
    for entry in data["chains"]:
        chains[int(entry["chain"])] = {
            "group": str(entry["group"]),
            "length": int(entry["length"]),
            "cells": [plain(name) for name in entry["cells"]],
            "lockups": [plain(name) for name in entry.get("lockup_latches", [])],
            "scan_in": entry["scan_in"],
            "scan_out": entry["scan_out"],
        }
    return chains


def port_width(netlist, name):
    return len([port for port in netlist.ports if port.split("[")[0] == name])


def check_slice(design, definition, findings):
    traces = {}
    clock_cache = {}
    chain_count = port_width(design.netlist, "scan_in")
    if chain_count == 0 or chain_count != port_width(design.netlist, "scan_out"):
        raise lib.CheckError("the slice's scan_in and scan_out differ in width or are missing")
    for chain in range(chain_count):
        chain_in, chain_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        trace = trace_chain(design, chain_in, chain_out, {})
        cells = [plain(what) for kind, what in trace["elements"] if kind == "cell"]
        trace["cells"] = cells
        trace["raw_cells"] = [what for kind, what in trace["elements"] if kind == "cell"]
        traces[chain] = trace
        label = f"slice chain {chain}"
        if trace["problem"]:
            findings.append(f"{label}: broken, {trace['problem']} after {len(cells)} cells from scan_out")
            continue
        if len(cells) > CHAIN_LIMIT:
            findings.append(f"{label}: {len(cells)} flops, over {CHAIN_LIMIT}")
        entry = definition.get(chain)
        if entry is None:
            findings.append(f"{label}: not in the scan definition")
        else:
            compare_with_definition(label, chain, trace, cells, entry, findings)
        for kind, what in trace["elements"]:
            if kind == "lockup":
                findings.append(f"{label}: lockup latch {plain(what)} inside a one-group slice")
        for raw in trace["raw_cells"]:
            root, inversions = design.clock_root(design.net(raw, "CLK"), clock_cache)
            if root != "port clk":
                findings.append(f"{label}: {plain(raw)} is clocked from {root}, not the slice clock")
            elif inversions % 2:
                findings.append(f"{label}: {plain(raw)} has an inverted clock")
    for extra in set(definition) - set(range(chain_count)):
        findings.append(f"scan definition names chain {extra}, which the slice does not have")
    check_unscanned(design, traces, findings, "slice")
    return traces


def compare_with_definition(label, chain, trace, cells, entry, findings):
    if (entry["scan_in"], entry["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
        findings.append(f"{label}: definition gives pins {entry['scan_in']} and {entry['scan_out']}")
    lockups = [plain(what) for kind, what in trace["elements"] if kind == "lockup"]
    if lockups != entry["lockups"]:
        findings.append(f"{label}: lockup latches {lockups or 'none'} in the netlist, "
                        f"{entry['lockups'] or 'none'} in the definition")
    if entry["length"] != len(entry["cells"]):
        findings.append(f"{label}: definition gives length {entry['length']} for {len(entry['cells'])} cells")
    if cells == entry["cells"]:
        return
    if len(cells) != len(entry["cells"]):
        findings.append(f"{label}: netlist has {len(cells)} cells, definition {len(entry['cells'])}")
    for position, (built, defined) in enumerate(zip(cells, entry["cells"])):
        if built != defined:
            findings.append(f"{label}: position {position + 1} is {built} in the netlist, "
                            f"{defined} in the definition")
            break


def check_unscanned(design, traces, findings, level):
    chained = set()
    for trace in traces.values():
        chained.update(trace.get("raw_cells", []))
    for name, (cell, _) in design.netlist.instances.items():
        if not FLOP_CELL.match(cell) or name in chained:
            continue
        if LOCKUP_CELL.match(cell):
            continue
        if any(pattern.search(plain(name)) for pattern in UNSCANNED_ALLOWED):
            continue
        findings.append(f"{level}: flop {plain(name)} ({cell}) is in no chain")


# TOP LEVEL
def check_top(design, definition, slice_traces, findings):
    traces = {}
    clock_cache = {}
    slice_groups = {}
    slice_chains = len(slice_traces)
    chain_count = port_width(design.netlist, "scan_in")
    own = sorted(number for number in definition if number >= SLICES * slice_chains)
    if chain_count != SLICES * slice_chains + len(own) or own != list(range(SLICES * slice_chains, chain_count)):
        raise lib.CheckError(f"the top has {chain_count} scan pins for {SLICES} x {slice_chains} slice "
                             f"chains and {len(own)} chains of its own in its definition")
    for index in range(SLICES):
        instance = f"u_slice{index}"
        if instance not in design.netlist.instances:
            raise lib.CheckError(f"no slice instance {instance} in the top netlist")
        root, inversions = design.clock_root(design.net(instance, "clk"), clock_cache)
        slice_groups[instance] = root
        expected = f"group {index % 4}"
        if root != expected:
            findings.append(f"{instance} is clocked from {root}, not {expected}")

    for chain in range(chain_count):
        chain_in, chain_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        trace = trace_chain(design, chain_in, chain_out, slice_traces)
        traces[chain] = trace
        label = f"top chain {chain}"
        cells = []
        groups = []
        for kind, what in trace["elements"]:
            if kind == "cell":
                cells.append(plain(what))
                root, inversions = design.clock_root(design.net(what, "CLK"), clock_cache)
                groups.append(root)
                if inversions % 2:
                    findings.append(f"{label}: {plain(what)} has an inverted clock")
            elif kind == "slice":
                instance, inner = what
                for name in slice_traces[inner]["cells"]:
                    cells.append(f"{instance}.{name}")
                    groups.append(slice_groups[instance])
            else:
                cells.append(("lockup", what))
                groups.append(("lockup", design.clock_root(design.net(what, "CLK"), clock_cache)[0]))
        flops = [name for name in cells if not isinstance(name, tuple)]
        trace["cells"] = flops
        trace["raw_cells"] = [what for kind, what in trace["elements"] if kind == "cell"]
        if trace["problem"]:
            findings.append(f"{label}: broken, {trace['problem']} after {len(flops)} cells from scan_out")
            continue
        if len(flops) > CHAIN_LIMIT:
            findings.append(f"{label}: {len(flops)} flops, over {CHAIN_LIMIT}")
        if chain < SLICES * slice_chains:
            expected = (chain // slice_chains) % 4
        elif chain in definition and definition[chain]["group"].isdigit():
            expected = int(definition[chain]["group"])
        else:
            expected = None
        check_groups(label, expected, cells, groups, findings)
        trace["in_group"], trace["out_group"] = chain_end_groups(groups)
        if chain >= SLICES * slice_chains:
            entry = definition.get(chain)
            if entry is None:
                findings.append(f"{label}: not in the top's scan definition")
            else:
                compare_with_definition(label, chain, trace, flops, entry, findings)
                if trace["in_group"] is not None and entry["group"] != str(trace["in_group"]):
                    findings.append(f"{label}: definition puts it in group {entry['group']}, "
                                    f"the netlist in group {trace['in_group']}")
        else:
            elements = trace["elements"]
            if len(elements) != 1 or elements[0][0] != "slice" or \
                    elements[0][1] != (f"u_slice{chain // slice_chains}", chain % slice_chains):
                findings.append(f"{label}: does not run straight through "
                                f"u_slice{chain // slice_chains} chain {chain % slice_chains}")
    check_unscanned(design, traces, findings, "top")
    return traces, slice_groups


def chain_end_groups(groups):
    flops = [group for group in groups if not isinstance(group, tuple)]
    if not flops:
        return None, None
    first = flops[0][len("group "):] if flops[0].startswith("group ") else None
    last = flops[-1][len("group "):] if flops[-1].startswith("group ") else None
    return (int(first) if first is not None else None, int(last) if last is not None else None)


def check_groups(label, expected, cells, groups, findings):
    """A chain stays in its group, or leaves group g for g + 1 (g up to 2)
    through a lockup latch clocked by group g."""
    current = None
    pending_lockup = None
    for name, group in zip(cells, groups):
        if isinstance(group, tuple):
            pending_lockup = group[1]
            continue
        if not group.startswith("group "):
            findings.append(f"{label}: {name} is clocked from {group}, no scan group")
            return
        number = int(group[len("group "):])
        if current is None:
            if expected is not None and number != expected:
                findings.append(f"{label}: starts in group {number}, its pins belong to group {expected}")
            current = number
        elif number != current:
            if number == current + 1 and current <= 2 and pending_lockup == f"group {current}":
                current = number
            else:
                via = f"lockup clocked by {pending_lockup}" if pending_lockup else "no lockup latch"
                findings.append(f"{label}: leaves group {current} for group {number} at {name} ({via})")
                return
        pending_lockup = None


# BENCH
def codes(chain_index, position, loads):
    """Load 0 is all zeros, so a cell out of place shows even where the
    codes of the two places match under inversion."""
    code = position + (chain_index << 10)
    return [0] + [(code >> bit) & 1 for bit in range(loads - 1)]


def build_streams(chains, loads, depth):
    """Bits on scan_in for every shift, chosen so that after load j the
    cell at position k holds bit j of its code."""
    for number, chain in chains.items():
        length = len(chain["profile"])
        stream = [0] * (depth * (loads + 1))
        for load in range(loads):
            last = (load + 1) * depth - 1
            for position in range(1, depth + 1):
                shift = last - position + 1
                if position <= length:
                    value = codes(chain["index"], position, loads)[load]
                    stream[shift] = value ^ (chain["profile"][position - 1] & 1)
        chain["stream"] = stream


def escaped(path):
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else "\\" + part + " "
                    for part in path)


def write_bench(out, level, chains, loads, depth, cell_paths):
    total = depth * (loads + 1)
    lines = ["`timescale 1ns / 1ps", "", "module check_scan_tb;", ""]
    numbers = sorted(chains)
    count = len(numbers)
    width = max(numbers) + 1
    lines += [
        f"  localparam int SHIFTS = {total};",
        f"  localparam int DEPTH  = {depth};",
        f"  localparam int LOADS  = {loads};",
        f"  localparam int CHAINS = {count};",
        "",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire  [{width - 1}:0] scan_out;",
        "  int problems = 0;",
        "  int compared = 0;",
        "  int peeked = 0;",
        "",
        "  int  chain_number [CHAINS];",
        "  int  chain_length [CHAINS];",
        "  int  chain_in_group [CHAINS];",
        "  int  chain_out_group [CHAINS];",
        "  bit  chain_out_inverted [CHAINS];",
        "  bit  [SHIFTS-1:0] chain_stream [CHAINS];",
        "",
        "  initial begin",
    ]
    for slot, number in enumerate(numbers):
        chain = chains[number]
        bits = "".join(str(bit) for bit in reversed(chain["stream"]))
        hex_digits = "%0*x" % ((total + 3) // 4, int(bits, 2))
        lines += [
            f"    chain_number[{slot}] = {number};",
            f"    chain_length[{slot}] = {len(chain['profile'])};",
            f"    chain_in_group[{slot}] = {chain['in_group']};",
            f"    chain_out_group[{slot}] = {chain['out_group']};",
            f"    chain_out_inverted[{slot}] = {chain['out_inversions'] & 1};",
            f"    chain_stream[{slot}] = {total}'h{hex_digits};",
        ]
    lines += ["  end", ""]

    lines += ["  task automatic problem(input string text);",
              "    problems++;",
              "    if (problems <= 20)",
              "      $display(\"SCAN %0t ps: %s\", $time, text);",
              "  endtask", ""]

    # Peeks of every cell after each load.
    lines += ["  task automatic peek(input int load);"]
    for number in numbers:
        chain = chains[number]
        for position, path in cell_paths[number]:
            expected = chain["expected"][position - 1]
            pattern = "".join(str(bit) for bit in reversed(expected))
            lines.append(f"    check_cell({escaped(path)}.QN, {loads}'b{pattern}, load, "
                         f"{number}, {position});")
    lines += ["  endtask", ""]
    lines += [
        f"  task automatic check_cell(input logic value, input bit [{loads - 1}:0] expected,",
        "                            input int load, input int chain, input int position);",
        "    peeked++;",
        "    if (value !== expected[load])",
        "      problem($sformatf(\"chain %0d cell %0d holds %b after load %0d, expected %b\",",
        "                        chain, position, value, load, expected[load]));",
        "  endtask",
        "",
    ]

    lines += ["  task automatic drive_group(input int group, input int shift);",
              "    for (int slot = 0; slot < CHAINS; slot++)",
              "      if (chain_in_group[slot] == group)",
              "        scan_in[chain_number[slot]] = shift < SHIFTS ? chain_stream[slot][shift] : 1'b0;",
              "  endtask",
              "",
              "  task automatic sample_group(input int group, input int shift);",
              "    for (int slot = 0; slot < CHAINS; slot++) begin",
              "      int first;",
              "      logic expected;",
              "      if (chain_out_group[slot] != group)",
              "        continue;",
              "      first = shift - chain_length[slot] + 1;",
              "      if (first < 0)",
              "        continue;",
              "      expected = chain_stream[slot][first] ^ chain_out_inverted[slot];",
              "      compared++;",
              "      if (scan_out[chain_number[slot]] !== expected)",
              "        problem($sformatf(\"chain %0d scan_out is %b after shift %0d, expected %b\",",
              "                          chain_number[slot], scan_out[chain_number[slot]], shift, expected));",
              "    end",
              "  endtask",
              "",
              "  task automatic finish_run(input string reason);",
              "    if (reason != \"\")",
              "      problem(reason);",
              "    $display(\"SCAN compared %0d scan_out bits and %0d cell values\", compared, peeked);",
              "    if (problems == 0 && compared > 0)",
              "      $display(\"SCAN RESULT PASS\");",
              "    else",
              "      $display(\"SCAN RESULT FAIL %0d problems\", problems);",
              "    $finish;",
              "  endtask",
              ""]

    if level == "slice":
        lines += slice_harness()
    else:
        lines += top_harness()
    lines += ["endmodule", ""]
    with open(os.path.join(out, "check_scan_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))


def slice_harness():
    return [
        "  // SLICE",
        "  // The slice shifts on its clk alone, at 200 MHz.",
        "  logic clk = 1'b0;",
        "",
        "  lltlb_slice dut (",
        "    .clk(clk), .rst_n(1'b1), .slice_id(3'd0), .test_mode(1'b1), .scan_en(1'b1),",
        "    .scan_in(scan_in), .scan_out(scan_out),",
        "    .req_valid(1'b0), .req_data(81'd0), .req_credit(), .rsp_valid(), .rsp_data(),",
        "    .rsp_credit(1'b0), .walk_valid(), .walk_data(), .walk_credit(1'b0),",
        "    .fill_valid(1'b0), .fill_data(128'd0), .fill_credit(), .inv_valid(1'b0), .inv_data(70'd0),",
        "    .inv_done(), .idle(), .init_busy(), .parity_error(), .fill_dropped(),",
        "    .inject_valid(1'b0), .inject_kind(2'd0), .bist_run(1'b0), .bist_done(), .bist_fail()",
        "  );",
        "",
        "  initial begin",
        "    drive_group(0, 0);",
        "    #2.5;",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      clk = 1'b1;",
        "      #2.5;",
        "      clk = 1'b0;",
        "      sample_group(0, shift);",
        "      drive_group(0, shift + 1);",
        "      if ((shift + 1) % DEPTH == 0 && (shift + 1) / DEPTH <= LOADS)",
        "        peek((shift + 1) / DEPTH - 1);",
        "      #2.5;",
        "    end",
        "    finish_run(\"\");",
        "  end",
        "",
    ]


def top_harness():
    ports = []
    for core in range(8):
        ports.append(f"    .core{core}_req_valid(1'b0), .core{core}_req_ready(), .core{core}_req_data(80'd0),")
        ports.append(f"    .core{core}_rsp_valid(), .core{core}_rsp_data(), .core{core}_rsp_credit(1'b0),")
    return [
        "  // TOP",
        "  // clk_core runs at 800 MHz and the Johnson counter makes the four",
        "  // phases. The counter is cleared with test_mode low, and test_mode",
        "  // rises while clk_core is held high, so that no group sees an edge",
        "  // before phase 0's first.",
        "  logic clk_core = 1'b0;",
        "  logic test_mode = 1'b0;",
        "  logic scan_en = 1'b0;",
        "",
        "  lltlb_top dut (",
    ] + ports + [
        "    .walk_req_valid(), .walk_req_ready(1'b0), .walk_req_data(),",
        "    .walk_fill_valid(1'b0), .walk_fill_ready(), .walk_fill_data(128'd0),",
        "    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),",
        "    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),",
        "    .clk_core(clk_core), .clk_fabric(1'b0), .rst_core_n(1'b1), .rst_fabric_n(1'b1),",
        "    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),",
        "    .bist_start(1'b0), .bist_done(), .bist_fail()",
        "  );",
        "",
        "  initial begin",
        "    repeat (4) begin",
        "      #0.625 clk_core = 1'b1;",
        "      #0.625 clk_core = 1'b0;",
        "    end",
        "    #0.625 clk_core = 1'b1;",
        "    #1.0 test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    for (int group = 0; group < 4; group++)",
        "      drive_group(group, 0);",
        "    #1.0 clk_core = 1'b0;",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      for (int group = 0; group < 4; group++) begin",
        "        #0.625 clk_core = 1'b1;",
        "        #0.625 clk_core = 1'b0;",
        "        sample_group(group, shift);",
        "        drive_group(group, shift + 1);",
        "      end",
        "      if ((shift + 1) % DEPTH == 0 && (shift + 1) / DEPTH <= LOADS)",
        "        peek((shift + 1) / DEPTH - 1);",
        "    end",
        "    finish_run(\"\");",
        "  end",
        "",
    ]


def expected_values(chain, loads):
    values = []
    for position in range(1, len(chain["profile"]) + 1):
        values.append(codes(chain["index"], position, loads))
    return values


# COMMANDS
def hop(design, net, expected):
    """Inversions on the way back from net to the expected driver, through
    buffers and lockup latches, or None where it comes from elsewhere."""
    inversions = 0
    while True:
        kind, where, pin, more = design.trace_back(net)
        inversions += more
        if kind == "cell" and LOCKUP_CELL.match(design.cell(where)) and pin == "Q":
            net = design.net(where, "D")
            continue
        if (kind, where, pin) == expected:
            return inversions
        return None


def definition_model(design, entry, chain_in, chain_out):
    """What the definition says the chain holds, with the inversions of the
    netlist wherever it agrees with the definition. A hop that does not is
    taken as a plain wire, so that the simulation shows the fault."""
    raw_names = design.raw_names
    profile = []
    paths = []
    inversions = 0
    previous = ("port", chain_in, None)
    for position, name in enumerate(entry["cells"], 1):
        raw = raw_names.get(name)
        if raw is None:
            inversions += 1
            profile.append(inversions)
            previous = ("missing", name, None)
            continue
        inversions += (hop(design, design.net(raw, "SI"), previous) or 0) + 1
        profile.append(inversions)
        paths.append((position, raw))
        previous = ("cell", raw, "QN")
    out_inversions = inversions + (hop(design, chain_out, previous) or 0)
    return profile, out_inversions, paths


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    findings = []
    inputs = [lib.need_file(args.netlist, "netlist"), lib.need_file(args.definition, "scan definition")]
    if args.level == "top":
        inputs += [lib.need_file(args.slice_netlist, "slice netlist"),
                   lib.need_file(args.slice_definition, "slice scan definition")]
    copies = lib.snapshot(inputs, os.path.join(args.out, "inputs"))
    args.netlist, args.definition = copies[:2]
    netlists = [args.netlist]
    if args.level == "top":
        args.slice_netlist, args.slice_definition = copies[2:]
        netlists.append(args.slice_netlist)

    # The simulation loads each chain as its definition gives it, since
    # that is what the tester's patterns will assume.
    chains = {}
    cell_paths = {}
    if args.level == "slice":
        design = Design(args.netlist, SLICE_MODULE)
        definition = definition_chains(args.definition)
        traces = check_slice(design, definition, findings)
        for number, entry in definition.items():
            profile, out_inversions, paths = definition_model(
                design, entry, f"scan_in[{number}]", f"scan_out[{number}]")
            chains[number] = {"profile": profile, "in_group": 0, "out_group": 0,
                              "out_inversions": out_inversions}
            cell_paths[number] = [(position, ["dut", raw]) for position, raw in paths]
        summary = f"{len(traces)} chains, lengths " + \
            " ".join(str(len(trace["cells"])) for trace in traces.values())
    else:
        slice_design = Design(args.slice_netlist, SLICE_MODULE)
        slice_definition = definition_chains(args.slice_definition)
        slice_findings = []
        slice_traces = check_slice(slice_design, slice_definition, slice_findings)
        findings += ["in the slice: " + text for text in slice_findings]
        design = Design(args.netlist, TOP_MODULE, slice_port_widths(slice_design.netlist))
        definition = definition_chains(args.definition)
        traces, slice_groups = check_top(design, definition, slice_traces, findings)
        slice_chains = len(slice_traces)
        slice_models = {number: definition_model(slice_design, entry, f"scan_in[{number}]",
                                                 f"scan_out[{number}]")
                        for number, entry in slice_definition.items()}
        for number, trace in traces.items():
            chain_in, chain_out = f"scan_in[{number}]", f"scan_out[{number}]"
            if number < SLICES * slice_chains:
                instance, inner = f"u_slice{number // slice_chains}", number % slice_chains
                if inner not in slice_models:
                    continue
                inner_profile, inner_out, inner_paths = slice_models[inner]
                into = hop(design, design.net(instance, f"scan_in[{inner}]"), ("port", chain_in, None)) or 0
                out = hop(design, chain_out, ("cell", instance, f"scan_out[{inner}]")) or 0
                root = slice_groups.get(instance, "")
                group = int(root[len("group "):]) if root.startswith("group ") else (number // slice_chains) % 4
                chains[number] = {"profile": [into + step for step in inner_profile],
                                  "in_group": group, "out_group": group,
                                  "out_inversions": into + inner_out + out}
                cell_paths[number] = [(position, ["dut", instance, raw]) for position, raw in inner_paths]
            else:
                entry = definition.get(number)
                if entry is None:
                    continue
                profile, out_inversions, paths = definition_model(design, entry, chain_in, chain_out)
                group = int(entry["group"])
                in_group, out_group = trace.get("in_group"), trace.get("out_group")
                chains[number] = {"profile": profile,
                                  "in_group": group if in_group is None else in_group,
                                  "out_group": group if out_group is None else out_group,
                                  "out_inversions": out_inversions}
                cell_paths[number] = [(position, ["dut", raw]) for position, raw in paths]
        summary = f"{len(traces)} chains, longest " + \
            str(max(len(trace["cells"]) for trace in traces.values()))
    if not chains:
        findings.append("no chain could be traced, so nothing was simulated")
    depth = max([len(chain["profile"]) for chain in chains.values()] + [1])
    # Codes hold ten bits of position below the number of the chain among
    # those whose cells are checked in place.
    peeked = [number for number in sorted(chains) if cell_paths[number]]
    for number in chains:
        chains[number]["index"] = peeked.index(number) if number in peeked else 0
    loads = 1 + 10 + max(1, (len(peeked) - 1).bit_length())
    if depth > 1023:
        findings.append(f"a chain of {depth} cells is too long for the position codes")
    for chain in chains.values():
        chain["expected"] = expected_values(chain, loads)
    build_streams(chains, loads, depth)
    write_bench(args.out, args.level, chains, loads, depth, cell_paths)

    models = lib.kit_model_files()
    wrappers = os.path.join(args.out, "flavours.v")
    lib.write_vt_wrappers(netlists, wrappers)
    # The slice netlist is a source, not a library: read as a library, its
    # eight instances at the top ran about thirty times slower.
    sram = lib.need_file(args.sram, "SRAM model")
    sources = [os.path.join(args.out, "check_scan_tb.sv")] + netlists + [wrappers, sram]
    lib.write_list(os.path.join(args.out, "sources.txt"), [os.path.abspath(path) for path in sources])
    lib.write_list(os.path.join(args.out, "libraries.txt"), models)
    with open(os.path.join(args.out, "structure.txt"), "w") as handle:
        handle.write(f"level {args.level}: {summary}, {loads} loads of {depth} shifts\n")
        for text in findings:
            handle.write(text + "\n")
    print(f"scan structure of the {args.level}: {summary}; {len(findings)} findings")
    for text in findings[:20]:
        print("  " + text)
    return 0


def judge(args):
    name = f"CHECK SCAN {args.level}"
    try:
        structure = open(lib.need_file(os.path.join(args.out, "structure.txt"), "structure report")).read()
        findings = structure.splitlines()[1:]
        status = lib.exit_status(os.path.join(args.out, "sim.rc"))
        lines = lib.log_lines(os.path.join(args.out, "sim.log"), "SCAN")
    except lib.CheckError as error:
        return lib.verdict(name, False, str(error))
    results = [line for line in lines if line.startswith("SCAN RESULT")]
    for line in lines:
        if not line.startswith("SCAN RESULT"):
            print("  " + line)
    simulated = len(results) == 1 and results[0] == "SCAN RESULT PASS" and status == 0
    summary = structure.splitlines()[0]
    if findings or not simulated:
        detail = summary
        if findings:
            detail += f"; {len(findings)} structural findings (first: {findings[0]})"
        if status == 124:
            detail += "; simulation timed out"
        elif not results:
            detail += f"; simulation ended without a result (exit {status})"
        elif not simulated:
            detail += f"; simulation: {results[-1][len('SCAN RESULT '):]}"
        return lib.verdict(name, False, detail)
    return lib.verdict(name, True, summary + "; every chain shifted and every cell in place")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "judge"])
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--definition")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-definition")
    parser.add_argument("--sram")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            return prepare(args)
        return judge(args)
    except lib.CheckError as error:
        return lib.verdict(f"CHECK SCAN {args.level}", False, str(error))
    except (ValueError, KeyError) as error:
        return lib.verdict(f"CHECK SCAN {args.level}", False, f"unreadable input: {error!r}")


if __name__ == "__main__":
    sys.exit(main())
