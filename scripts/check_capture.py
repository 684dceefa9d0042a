#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib
import check_scan as scan

GROUPS = 4

# REGISTERS
# Top registers that the capture loads or checks: RTL name, group, width.
# Every other flop of the top and the slices is loaded with zero, which
# leaves the slices' output registers, the other column FIFOs, the
# sequencer and the order FIFO idle.
REGISTERS = {
    "column_reset[0].rst_q": (0, 1),
    "column_reset[1].rst_q": (1, 1),
    "column_reset[2].rst_q": (2, 1),
    "column_reset[3].rst_q": (3, 1),
    "u_ctrl.u_receive.access": (0, 1),
    "u_ctrl.u_receive.access_write": (0, 1),
    "u_ctrl.u_receive.access_index": (0, 3),
    "u_ctrl.u_receive.access_wdata": (0, 5),
    "u_ctrl.u_regs.slice_inject_valid": (0, 8),
    "u_ctrl.u_regs.slice_inject_kind": (0, 2),
    "u_ctrl.u_regs.u_parity_errors.event_reg": (0, 8),
    "control_stage[1].inject_valid_q": (1, 8),
    "control_stage[1].inject_kind_q": (1, 2),
    "control_stage[1].parity_error_q": (1, 8),
    "control_stage[2].inject_valid_q": (2, 8),
    "control_stage[2].inject_kind_q": (2, 2),
    "control_stage[2].parity_error_q": (2, 8),
    "control_stage[3].inject_valid_q": (3, 8),
    "control_stage[3].inject_kind_q": (3, 2),
    "control_stage[3].parity_error_q": (3, 8),
    "u_egress0.credit_count": (0, 4),
    "u_egress0.data_q": (0, 64),
    "u_response_arbiter0.priority_mask": (2, 9),
    "u_column_fifo3.read_pointer": (3, 3),
    "u_column_fifo3.count_q": (3, 3),
    "u_column_fifo3.head_request_q": (3, 8),
    "u_column_fifo3.slot[2].request": (3, 8),
    "u_column_fifo3.slot[3].request": (3, 8),
    "u_column_fifo3.slot[2].data": (3, 64),
    "u_column_fifo3.slot[3].data": (3, 64),
}

# Slice 3's FIFO head before and after its pop, in every bit apart.
HEAD_OLD = 0x5A3C_96F0_0FF0_C3A5
HEAD_NEW = ~HEAD_OLD & (1 << 64) - 1

# Loaded values. ERR_INJECT (index 7) is being written with slice 7 and
# kind 2, so the controller's injection registers change in capture.
LOADS = {
    "column_reset[0].rst_q": 1,
    "column_reset[1].rst_q": 1,
    "column_reset[2].rst_q": 1,
    "column_reset[3].rst_q": 1,
    "u_ctrl.u_receive.access": 1,
    "u_ctrl.u_receive.access_write": 1,
    "u_ctrl.u_receive.access_index": 7,
    "u_ctrl.u_receive.access_wdata": (7 << 2) | 2,
    "u_ctrl.u_regs.slice_inject_valid": 0x22,
    "u_ctrl.u_regs.slice_inject_kind": 1,
    "control_stage[1].inject_valid_q": 0x44,
    "control_stage[1].inject_kind_q": 3,
    "control_stage[1].parity_error_q": 0x22,
    "control_stage[2].inject_valid_q": 0x04,
    "control_stage[2].inject_kind_q": 0,
    "control_stage[2].parity_error_q": 0x44,
    "control_stage[3].inject_valid_q": 0x08,
    "control_stage[3].inject_kind_q": 1,
    "control_stage[3].parity_error_q": 0x88,
    "u_egress0.credit_count": 2,
    "u_column_fifo3.read_pointer": 2,
    "u_column_fifo3.count_q": 2,
    "u_column_fifo3.head_request_q": 0x01,
    "u_column_fifo3.slot[2].request": 0x01,
    "u_column_fifo3.slot[2].data": HEAD_OLD,
    "u_column_fifo3.slot[3].data": HEAD_NEW,
}

# Checked registers and their bits. Bits of the stage registers for slices
# west of the stage are constant and left out.
CHECKED = {
    "u_ctrl.u_regs.slice_inject_valid": 0xFF,
    "u_ctrl.u_regs.slice_inject_kind": 0x3,
    "u_ctrl.u_regs.u_parity_errors.event_reg": 0xFF,
    "control_stage[1].inject_valid_q": 0xEE,
    "control_stage[1].inject_kind_q": 0x3,
    "control_stage[1].parity_error_q": 0xEE,
    "control_stage[2].inject_valid_q": 0xCC,
    "control_stage[2].inject_kind_q": 0x3,
    "control_stage[2].parity_error_q": 0xCC,
    "control_stage[3].inject_valid_q": 0x88,
    "control_stage[3].inject_kind_q": 0x3,
    "control_stage[3].parity_error_q": 0x88,
    "u_egress0.credit_count": 0xF,
    "u_egress0.data_q": (1 << 64) - 1,
    "u_response_arbiter0.priority_mask": 0x1FF,
    "u_column_fifo3.read_pointer": 0x7,
}

# Paths between groups for the report: crossing, launching register,
# capturing register. Slice 3's FIFO launches through its read pointer,
# which moves the head from slot 2 to slot 3.
PATHS = [
    ("0 to 0", "u_ctrl.u_receive.access_wdata", "u_ctrl.u_regs.slice_inject_kind"),
    ("0 to 1", "u_ctrl.u_regs.slice_inject_valid", "control_stage[1].inject_valid_q"),
    ("0 to 1", "u_ctrl.u_regs.slice_inject_kind", "control_stage[1].inject_kind_q"),
    ("1 to 2", "control_stage[1].inject_valid_q", "control_stage[2].inject_valid_q"),
    ("1 to 2", "control_stage[1].inject_kind_q", "control_stage[2].inject_kind_q"),
    ("2 to 3", "control_stage[2].inject_valid_q", "control_stage[3].inject_valid_q"),
    ("2 to 3", "control_stage[2].inject_kind_q", "control_stage[3].inject_kind_q"),
    ("3 to 2", "control_stage[3].parity_error_q", "control_stage[2].parity_error_q"),
    ("2 to 1", "control_stage[2].parity_error_q", "control_stage[1].parity_error_q"),
    ("1 to 0", "control_stage[1].parity_error_q", "u_ctrl.u_regs.u_parity_errors.event_reg"),
    ("3 to 0", "u_column_fifo3.read_pointer", "u_egress0.data_q"),
    ("0 to 2", "u_egress0.credit_count", "u_response_arbiter0.priority_mask"),
    ("2 to 3", "u_response_arbiter0.priority_mask", "u_column_fifo3.read_pointer"),
]


# REFERENCE MODEL
def grant_of(request, mask, enable, width):
    """Round-robin grant: lowest request above the last winner, else the
    lowest request."""
    if not enable or request == 0:
        return 0
    masked = request & mask
    pick = masked if masked else request
    return pick & -pick & ((1 << width) - 1)


def egress0_grant(state):
    # Only slice 3's FIFO asks for core 0. The other FIFOs hold nothing
    # and write nothing, and the sequencer is idle, so their requests stay
    # low in every group.
    request = (state["u_column_fifo3.head_request_q"] & 1) << 3
    return grant_of(request, state["u_response_arbiter0.priority_mask"],
                    state["u_egress0.credit_count"] != 0, 9)


def capture_controller(state):
    new = {}
    access = state["u_ctrl.u_receive.access"] and state["u_ctrl.u_receive.access_write"]
    write_inject = access and state["u_ctrl.u_receive.access_index"] == 7
    wdata = state["u_ctrl.u_receive.access_wdata"]
    new["u_ctrl.u_regs.slice_inject_valid"] = (1 << (wdata >> 2)) if write_inject else 0
    if write_inject:
        new["u_ctrl.u_regs.slice_inject_kind"] = wdata & 3
    # armed is loaded low, so the receiver takes no further access.
    new["u_ctrl.u_receive.access"] = 0
    # Slices 0 and 4 report no parity error.
    new["u_ctrl.u_regs.u_parity_errors.event_reg"] = state["control_stage[1].parity_error_q"] & 0xEE
    return new


def capture_stage(group, state):
    """Control runs east through the stages and status west."""
    stage = f"control_stage[{group}]"
    if not state[f"column_reset[{group}].rst_q"]:
        return {f"{stage}.{name}": 0 for name in ("inject_valid_q", "inject_kind_q", "parity_error_q")}
    east_row = (0xF << group) & 0xF
    east = east_row | east_row << 4
    own = 0x11 << group
    if group == 1:
        valid, kind = "u_ctrl.u_regs.slice_inject_valid", "u_ctrl.u_regs.slice_inject_kind"
    else:
        valid, kind = f"control_stage[{group - 1}].inject_valid_q", f"control_stage[{group - 1}].inject_kind_q"
    status = 0
    if group < 3:
        status = state[f"control_stage[{group + 1}].parity_error_q"] & ~own & 0xFF
    return {f"{stage}.inject_valid_q": state[valid] & east,
            f"{stage}.inject_kind_q": state[kind],
            f"{stage}.parity_error_q": status}


def egress0_grant(state):
    # Only slice 3's FIFO asks for core 0. The other FIFOs hold nothing
    # and write nothing, and the sequencer is idle, so their requests stay
    # low in every group.
    request = (state["u_column_fifo3.head_request_q"] & 1) << 3
    return grant_of(request, state["u_response_arbiter0.priority_mask"],
                    state["u_egress0.credit_count"] != 0, 9)


def capture_response_path(group, state):
    """Core 0's egress (group 0), its arbiter (group 2) and slice 3's
    column FIFO (group 3)."""
    new = {}
    grant = egress0_grant(state)
    if group == 0:
        if grant:
            new["u_egress0.credit_count"] = (state["u_egress0.credit_count"] - 1) & 0xF
        head = "u_column_fifo3.slot[%d].data" % state["u_column_fifo3.read_pointer"]
        new["u_egress0.data_q"] = state.get(head, 0) if grant == 1 << 3 else 0
    elif group == 2 and grant:
        new["u_response_arbiter0.priority_mask"] = ~(grant | (grant - 1)) & 0x1FF
    elif group == 3:
        pointer = state["u_column_fifo3.read_pointer"]
        count = state["u_column_fifo3.count_q"]
        if grant == 1 << 3:
            pointer = 0 if pointer == 4 else pointer + 1
            count -= 1
        new["u_column_fifo3.read_pointer"] = pointer
        new["u_column_fifo3.count_q"] = count & 7
        head = "u_column_fifo3.slot[%d].request" % pointer
        new["u_column_fifo3.head_request_q"] = state.get(head, 0) if count else 0
    return new


def reference(order):
    """Each capture edge in turn updates the registers of its group, from
    what the other groups hold at that edge. Slice outputs stay at their
    loaded zeros."""
    state = {name: LOADS.get(name, 0) for name in REGISTERS}
    for group in order:
        new = capture_controller(state) if group == 0 else capture_stage(group, state)
        new.update(capture_response_path(group, state))
        for name in new:
            if REGISTERS[name][0] != group:
                raise lib.CheckError(f"the model updates {name} on an edge of group {group}")
        state.update(new)
    return state


# NETLIST
def register_cells(names):
    """Cells of each register bit, by the register's RTL name."""
    found = {}
    for name in names:
        base = name.split("$")[0]
        found.setdefault(base, name)
    cells = {}
    missing = []
    for register, (_, width) in REGISTERS.items():
        for bit in range(width):
            key = f"{register}[{bit}]" if width > 1 else register
            if key in found:
                cells[(register, bit)] = found[key]
            elif register in CHECKED and CHECKED[register] >> bit & 1 or LOADS.get(register, 0) >> bit & 1:
                missing.append(key)
    return cells, missing


def chain_models(args):
    """Each chain as the simulation loads it: group, inversions up to each
    position and to scan_out, and the cell at each position."""
    slice_design = scan.Design(args.slice_netlist, scan.SLICE_MODULE)
    slice_definition = scan.definition_chains(args.slice_definition)
    design = scan.Design(args.netlist, scan.TOP_MODULE, scan.slice_port_widths(slice_design.netlist))
    definition = scan.definition_chains(args.definition)
    slice_chains = len(slice_definition)
    slice_models = {number: scan.definition_model(slice_design, entry, f"scan_in[{number}]",
                                                  f"scan_out[{number}]")
                    for number, entry in slice_definition.items()}
    width = scan.port_width(design.netlist, "scan_in")
    chains = {}
    for number in range(width):
        chain_in, chain_out = f"scan_in[{number}]", f"scan_out[{number}]"
        if number < scan.SLICES * slice_chains:
            index, inner = divmod(number, slice_chains)
            instance = f"u_slice{index}"
            profile, out_inversions, paths = slice_models[inner]
            into = scan.hop(design, design.net(instance, f"scan_in[{inner}]"), ("port", chain_in, None)) or 0
            out = scan.hop(design, chain_out, ("cell", instance, f"scan_out[{inner}]")) or 0
            chains[number] = {"group": index % GROUPS, "profile": [into + step for step in profile],
                              "out_inversions": into + out_inversions + out, "names": {}}
        else:
            entry = definition.get(number)
            if entry is None:
                raise lib.CheckError(f"chain {number} is not in the top's scan definition")
            profile, out_inversions, paths = scan.definition_model(design, entry, chain_in, chain_out)
            names = {position: raw for position, raw in paths}
            chains[number] = {"group": int(entry["group"]), "profile": profile,
                              "out_inversions": out_inversions, "names": names}
    return design, chains


# BENCH DATA
def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    order = [int(group) for group in args.order]
    if sorted(set(order)) != list(range(GROUPS)):
        raise lib.CheckError(f"capture order {order} leaves out a group")
    inputs = [lib.need_file(args.netlist, "netlist"), lib.need_file(args.definition, "scan definition"),
              lib.need_file(args.slice_netlist, "slice netlist"),
              lib.need_file(args.slice_definition, "slice scan definition")]
    args.netlist, args.definition, args.slice_netlist, args.slice_definition = \
        lib.snapshot(inputs, os.path.join(args.out, "inputs"))

    design, chains = chain_models(args)
    muxes = {}
    for name in design.netlist.instances:
        found = re.fullmatch(r"u_test_ctrl[./]group\[(\d)\][./]u_clock_mux[./]u_mux", scan.plain(name))
        if found:
            muxes[int(found.group(1))] = name
    if sorted(muxes) != list(range(GROUPS)):
        raise lib.CheckError(f"group clock muxes {sorted(muxes)} in the netlist, expected 0 to 3")
    positions = {}
    for number, chain in chains.items():
        for position, raw in chain["names"].items():
            positions[scan.plain(raw)] = (number, position, raw)
    cells, missing = register_cells(positions)
    if missing:
        raise lib.CheckError(f"{len(missing)} register bits have no scan cell, first {missing[0]}")

    # Register values are the complement of QN, since synthesis keeps
    # every register's polarity and the scan cell has only QN.
    depth = max(len(chain["profile"]) for chain in chains.values())
    streams = {}
    for number, chain in chains.items():
        stream = [0] * depth
        for position, inversions in enumerate(chain["profile"], 1):
            stream[depth - position] = 1 ^ (inversions & 1)
        streams[number] = stream
    expected = reference(order)
    watched = []
    for (register, bit), name in sorted(cells.items()):
        number, position, raw = positions[scan.plain(name)]
        chain = chains[number]
        if chain["group"] != REGISTERS[register][0]:
            raise lib.CheckError(f"{register} is on chain {number} of group {chain['group']}, "
                                 f"the model puts it in group {REGISTERS[register][0]}")
        loaded = LOADS.get(register, 0) >> bit & 1
        streams[number][depth - position] = (1 ^ loaded) ^ (chain["profile"][position - 1] & 1)
        checked = CHECKED.get(register, 0) >> bit & 1
        to_out = (chain["out_inversions"] - chain["profile"][position - 1]) & 1
        watched.append({
            "register": register, "bit": bit, "chain": number, "group": chain["group"],
            "shift": len(chain["profile"]) - position, "invert": 1 ^ to_out, "path": ["dut", raw],
            "loaded": loaded, "expected": expected[register] >> bit & 1, "checked": checked,
        })

    write_data(args.out, chains, streams, depth, watched, muxes)
    models = lib.kit_model_files()
    netlists = [args.netlist, args.slice_netlist]
    wrappers = os.path.join(args.out, "flavours.v")
    lib.write_vt_wrappers(netlists, wrappers)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_capture_tb.sv")
    sram = lib.need_file(args.sram, "SRAM model")
    lib.write_list(os.path.join(args.out, "sources.txt"),
                   ["+incdir+" + os.path.abspath(args.out)] +
                   [os.path.abspath(path) for path in [bench] + netlists + [wrappers, sram]])
    lib.write_list(os.path.join(args.out, "libraries.txt"), models)

    with open(os.path.join(args.out, "reference.txt"), "w") as handle:
        handle.write(f"capture order {' '.join(str(group) for group in order)}, {len(chains)} chains, "
                     f"{depth} shifts, {sum(item['checked'] for item in watched)} checked bits\n")
        for crossing, launch, capture in PATHS:
            handle.write(f"group {crossing}: {launch} {LOADS.get(launch, 0):x} to {expected[launch]:x}, "
                         f"{capture} {LOADS.get(capture, 0):x} to {expected[capture]:x}\n")
    print(open(os.path.join(args.out, "reference.txt")).read(), end="")
    return 0


def write_data(out, chains, streams, depth, watched, muxes):
    numbers = sorted(chains)
    lines = [
        f"localparam int DEPTH = {depth};",
        f"localparam int CHAINS = {len(numbers)};",
        f"localparam int WATCHED = {len(watched)};",
        "",
        "int  chain_group [CHAINS];",
        f"bit  [DEPTH-1:0] chain_stream [CHAINS];",
        "string watch_name [WATCHED];",
        "int  watch_chain [WATCHED];",
        "int  watch_shift [WATCHED];",
        "bit  watch_invert [WATCHED];",
        "bit  watch_loaded [WATCHED];",
        "bit  watch_expected [WATCHED];",
        "bit  watch_checked [WATCHED];",
        "",
        "initial begin",
    ]
    for number in numbers:
        bits = "".join(str(bit) for bit in reversed(streams[number]))
        lines.append(f"  chain_group[{number}] = {chains[number]['group']};")
        lines.append(f"  chain_stream[{number}] = {depth}'h{int(bits, 2):0{(depth + 3) // 4}x};")
    for index, item in enumerate(watched):
        lines.append(f"  watch_name[{index}] = \"{item['register']}[{item['bit']}]\"; "
                     f"watch_chain[{index}] = {item['chain']}; watch_shift[{index}] = {item['shift']}; "
                     f"watch_invert[{index}] = {item['invert']}; watch_loaded[{index}] = {item['loaded']}; "
                     f"watch_expected[{index}] = {item['expected']}; watch_checked[{index}] = {item['checked']};")
    lines += ["end", "", "wire [3:0] group_clock;"]
    for group, name in sorted(muxes.items()):
        lines.append(f"assign group_clock[{group}] = {scan.escaped(['dut', name])}.Y;")
    lines += ["", "task automatic peek_cells(output logic values [WATCHED]);"]
    for index, item in enumerate(watched):
        lines.append(f"  values[{index}] = !{scan.escaped(item['path'])}.QN;")
    lines += ["endtask", ""]
    with open(os.path.join(out, "check_capture_cells.svh"), "w") as handle:
        handle.write("\n".join(lines))


def judge(args):
    summary = ""
    path = os.path.join(args.out, "reference.txt")
    if os.path.isfile(path):
        summary = "; " + open(path).readline().strip()
    return lib.judge_simulation(args.out, "CAPTURE", "CHECK CAPTURE", summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--definition")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-definition")
    parser.add_argument("--sram")
    parser.add_argument("--order", nargs="+", default=["0", "1", "2", "3"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            return prepare(args)
        return judge(args)
    except lib.CheckError as error:
        return lib.verdict("CHECK CAPTURE", False, str(error))
    except (ValueError, KeyError) as error:
        return lib.verdict("CHECK CAPTURE", False, f"unreadable input: {error!r}")


if __name__ == "__main__":
    sys.exit(main())
