#!/usr/bin/env python3

import argparse
import re
import statistics
import sys

SUPPLY_PINS = {"VDD", "VSS"}

# Arcs whose every entry is a delay of the block, so the fast view must be
# faster entry by entry. Setup and hold are differences of data and clock
# delays, which can change sign between corners, and output transitions
# follow the load index; neither is judged by entry.
DELAY_TABLES = {"cell_rise", "cell_fall"}
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
CLOCK_LIMITS = {"min_pulse_width", "minimum_period"}


def fail(label, lines):
    for line in lines[:20]:
        print(f"  {line}")
    if len(lines) > 20:
        print(f"  ... and {len(lines) - 20} more")
    print(f"CHECK VIEWS FAIL: {label}")
    return 1


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        yield string if string is not None else (punctuation or word)


def parse_liberty(path):
    """Groups as (name, arguments, body) and attributes as (name, value, None)."""
    stream = list(tokens(open(path).read()))
    index = 0

    def group():
        nonlocal index
        items = []
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                index += 1
                items.append((name, " ".join(value).strip('"'), None))
            elif stream[index] == "(":
                index += 1
                arguments = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        arguments.append(stream[index].strip('"'))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    body = group()
                    index += 1
                    items.append((name, arguments, body))
                else:
                    if index < len(stream) and stream[index] == ";":
                        index += 1
                    items.append((name, arguments, None))
            else:
                sys.exit(f"check_views: {path}: unexpected '{stream[index]}' after '{name}'")
        return items

    try:
        return group()
    except IndexError:
        sys.exit(f"check_views: {path} ends inside a group")


def liberty_cell(path, name):
    tree = parse_liberty(path)
    if not tree or tree[0][0] != "library":
        sys.exit(f"check_views: {path} holds no library")
    cells = [item for item in tree[0][2] if item[0] == "cell" and item[1] and item[1][0] == name]
    if len(cells) != 1:
        sys.exit(f"check_views: {path} holds {len(cells)} cells named {name}")
    return cells[0][2]


def liberty_ports(body):
    """Every bit of the cell with its direction; a bus's bits carry the bus's
    direction unless they give their own."""
    ports = {}
    for name, arguments, group in body:
        if name == "pin" and group is not None:
            ports[arguments[0]] = attribute(group, "direction")
        elif name == "bus" and group is not None:
            direction = attribute(group, "direction")
            for inner, inner_arguments, inner_group in group:
                if inner == "pin" and inner_group is not None:
                    ports[inner_arguments[0]] = attribute(inner_group, "direction") or direction
    return ports


def attribute(body, name):
    for key, value, group in body:
        if key == name and group is None:
            return value
    return None


def numbers(value):
    return [float(number) for row in value for number in row.split(",") if number.strip()]


def liberty_templates(path):
    templates = {}
    for name, arguments, group in parse_liberty(path)[0][2]:
        if name == "lu_table_template" and group is not None:
            templates[arguments[0]] = {key: numbers(value) for key, value, _ in group if key.startswith("index_")}
    return templates


def liberty_arcs(body, templates):
    """Tables of every arc, by pin, related pin, timing type, sense and
    table, as (first index, second index, rows of values)."""
    arcs = {}

    def visit(items):
        for name, arguments, group in items:
            if group is None:
                continue
            if name == "bus":
                visit(group)
            elif name == "pin":
                for key, _, timing in group:
                    if key != "timing" or timing is None:
                        continue
                    related = attribute(timing, "related_pin") or ""
                    kind = attribute(timing, "timing_type") or "combinational"
                    sense = attribute(timing, "timing_sense") or ""
                    for table, table_arguments, values in timing:
                        if values is None:
                            continue
                        indices = dict(templates.get(table_arguments[0] if table_arguments else "", {}))
                        rows = []
                        for key2, value, _ in values:
                            if key2.startswith("index_"):
                                indices[key2] = numbers(value)
                            elif key2 == "values":
                                rows = [numbers([row]) for row in value]
                        first = indices.get("index_1", [0.0])
                        second = indices.get("index_2", [0.0])
                        if len(rows) == 1 and len(rows[0]) == len(first) and len(first) > 1:
                            rows = [[value] for value in rows[0]]
                            second = [0.0]
                        arcs[(arguments[0], related, kind, sense, table)] = (first, second, rows)

    visit(body)
    return arcs


def interpolate(axis, value):
    """Lower index and weight of value on an axis, held to its ends."""
    if len(axis) == 1 or value <= axis[0]:
        return 0, 0.0
    if value >= axis[-1]:
        return len(axis) - 2, 1.0
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(table, first_value, second_value):
    first, second, rows = table
    row, row_weight = interpolate(first, first_value)
    column, column_weight = interpolate(second, second_value)
    next_row = min(row + 1, len(rows) - 1)
    next_column = min(column + 1, len(rows[0]) - 1)
    low = rows[row][column] * (1 - column_weight) + rows[row][next_column] * column_weight
    high = rows[next_row][column] * (1 - column_weight) + rows[next_row][next_column] * column_weight
    return low * (1 - row_weight) + high * row_weight


# LEF AND NETLIST
def lef_ports(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_views: {path} has no macro {name}")
    ports = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = len(re.findall(r"\bRECT\b|\bPOLYGON\b", body))
        ports[pin] = (direction.group(1).lower() if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
    return ports, obstructions.group(1) if obstructions else ""


def netlist_ports(path, name):
    """Bits of the module's ports with their direction."""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(name)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check_views: {path} has no module {name}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 module.group(1), re.M):
        for port in (word.strip() for word in names.split(",")):
            if msb is None or msb == "":
                ports[port] = direction
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{port}[{bit}]"] = direction
    return ports


def declarations(path, name):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(name)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check_views: {path} has no module {name}")
    return re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M)


# CHECKS
def check_ports(args):
    """The abstract and every timing view have exactly the netlist's ports,
    in the same directions, and the abstract has every pin drawn."""
    netlist = netlist_ports(args.netlist, args.design)
    if not netlist:
        sys.exit(f"check_views: {args.netlist} gives {args.design} no ports")
    problems = []
    lef, obstructions = lef_ports(args.lef, args.design)
    for port, direction in sorted(netlist.items()):
        if port not in lef:
            problems.append(f"{args.lef}: {port} missing")
        elif lef[port][0] != direction:
            problems.append(f"{args.lef}: {port} is {lef[port][0]}, the netlist has {direction}")
        elif lef[port][2] == 0:
            problems.append(f"{args.lef}: {port} has no shape")
    for port, (direction, use, shapes) in sorted(lef.items()):
        if port in SUPPLY_PINS:
            if use not in ("POWER", "GROUND") or shapes == 0:
                problems.append(f"{args.lef}: supply pin {port} is USE {use} with {shapes} shapes")
        elif port not in netlist:
            problems.append(f"{args.lef}: {port} is not a port of the netlist")
    missing_supplies = SUPPLY_PINS - set(lef)
    if missing_supplies:
        problems.append(f"{args.lef}: no supply pin {', '.join(sorted(missing_supplies))}")
    if not re.search(r"LAYER M1\b", obstructions):
        problems.append(f"{args.lef}: no obstruction on M1")
    for path in args.lib:
        view = liberty_ports(liberty_cell(path, args.design))
        for port, direction in sorted(netlist.items()):
            if port not in view:
                problems.append(f"{path}: {port} missing")
            elif view[port] != direction:
                problems.append(f"{path}: {port} is {view[port]}, the netlist has {direction}")
        for port in sorted(set(view) - set(netlist)):
            problems.append(f"{path}: {port} is not a port of the netlist")
    if problems:
        return fail(f"ports of {args.design}: {len(problems)} differences from {args.netlist}", problems)
    print(f"CHECK VIEWS PASS: ports of {args.design}: {len(netlist)} ports with their directions in the "
          f"abstract and {len(args.lib)} timing views, supply pins {', '.join(sorted(SUPPLY_PINS))}")
    return 0


def check_corners(args):
    """The fast view has the slow view's arcs, and is faster on every delay
    entry by a ratio within the bounds."""
    design = args.design
    slow = liberty_arcs(liberty_cell(args.slow, design), liberty_templates(args.slow))
    fast = liberty_arcs(liberty_cell(args.fast, design), liberty_templates(args.fast))
    problems = []
    for key in sorted(set(slow) ^ set(fast)):
        problems.append(f"arc {'/'.join(part for part in key if part)} only in "
                        f"{args.slow if key in slow else args.fast}")
    ratios = []
    judged = 0
    for key in sorted(set(slow) & set(fast)):
        pin, related, kind, sense, table = key
        if not ((kind in DELAY_ARCS and table in DELAY_TABLES) or kind in CLOCK_LIMITS):
            continue
        judged += 1
        first, second, rows = slow[key]
        if any(len(row) != len(second) for row in rows) or len(rows) != len(first):
            problems.append(f"{pin} from {related} ({kind} {table}): table does not match its index")
            continue
        # Both views are read at the slow view's index points.
        for row, first_value in enumerate(first):
            for column, second_value in enumerate(second):
                slow_value = rows[row][column]
                fast_value = lookup(fast[key], first_value, second_value)
                if fast_value > 0 and slow_value > fast_value and slow_value / fast_value <= args.max_ratio:
                    ratios.append(slow_value / fast_value)
                    continue
                ratio = f", {slow_value / fast_value:.2f} times" if fast_value > 0 else ""
                problems.append(f"{pin} from {related} ({kind} {table}) at {first_value:g}, {second_value:g}: "
                                f"{slow_value:g} ps slow, {fast_value:g} ps fast{ratio}")
                break
            else:
                continue
            break
    if judged == 0:
        problems.append("no delay arc to compare")
    median = statistics.median(ratios) if ratios else 0.0
    if ratios and not args.min_median <= median <= args.max_median:
        problems.append(f"median slow to fast ratio {median:.2f}, outside {args.min_median} to {args.max_median}")
    if problems:
        return fail(f"corners of {design}: {len(problems)} arcs where {args.fast} is not the faster view "
                    f"of {args.slow}", problems)
    print(f"CHECK VIEWS PASS: corners of {design}: {judged} delay arcs and clock limits faster at FF on "
          f"every entry, slow to fast {min(ratios):.2f} to {max(ratios):.2f} (median {median:.2f}); "
          f"{len(slow) - judged} setup, hold and transition tables present at both")
    return 0


def read_port_slacks(path):
    slacks = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["port"] and len(words) == 6:
                slacks[words[1]] = tuple(words[2:])
            elif words[:1] == ["end"]:
                ended = True
    if not ended:
        sys.exit(f"check_views: {path} is cut short")
    return slacks


def check_timing(args):
    """Each port's worst setup and hold slack through the top's timing view
    against the flat routed design, in the same constraints."""
    flat = read_port_slacks(args.flat)
    model = read_port_slacks(args.model)
    problems = []
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = {"setup": 0, "hold": 0}
    skipped = {"clock": 0, "unread": 0, "bounded": 0}
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append(f"{port} only in {'the flat run' if port in flat else 'the model run'}")
            continue
        direction, kind, *flat_slacks = flat[port]
        model_direction, model_kind, *model_slacks = model[port]
        if direction != model_direction:
            problems.append(f"{port} is {direction} flat and {model_direction} in the model")
        if kind == "clock" or model_kind == "clock":
            skipped["clock"] += 1
            if kind != model_kind:
                problems.append(f"{port} is a clock on one side only")
            continue
        if kind == "unread":
            skipped["unread"] += 1
            if model_slacks != ["none", "none"]:
                problems.append(f"{port} drives nothing flat, but the model times it ({' '.join(model_slacks)})")
            continue
        for index, check in enumerate(("setup", "hold")):
            if check == "setup" and port in args.bounded:
                skipped["bounded"] += 1
                continue
            flat_slack, model_slack = flat_slacks[index], model_slacks[index]
            if flat_slack == "none" and model_slack == "none":
                continue
            if "none" in (flat_slack, model_slack):
                problems.append(f"{port} {check}: {flat_slack} flat, {model_slack} in the model")
                continue
            compared[check] += 1
            difference = float(model_slack) - float(flat_slack)
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > args.margin:
                problems.append(f"{port} {check}: {float(flat_slack):.1f} ps flat, {float(model_slack):.1f} ps in "
                                f"the model ({difference:+.1f} ps)")
    summary = ", ".join(f"{check} on {compared[check]} ports, worst {worst[check][0]:+.1f} ps at {worst[check][1]}"
                        for check in ("setup", "hold"))
    summary += (f"; not compared: {skipped['clock']} clock ports, {skipped['unread']} unread inputs, "
                f"setup of {skipped['bounded']} inputs bounded from the pin")
    if compared["setup"] == 0 or compared["hold"] == 0:
        problems.append("no port was timed on both sides")
    if problems:
        return fail(f"model timing at {args.corner}: {len(problems)} ports beyond {args.margin} ps of flat timing "
                    f"({summary})", problems)
    print(f"CHECK VIEWS PASS: model timing at {args.corner} within {args.margin} ps of flat timing: {summary}")
    return 0


def check_gds(args):
    """The top's GDS holds the given number of placements of the block, and
    the block's cell is drawn, not an empty reference."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.design)
    problems = []
    if top is None:
        return fail(f"GDS of {args.design}: no cell {args.design} in {args.gds}", [])
    macro = layout.cell(args.macro)
    if macro is None:
        return fail(f"GDS of {args.design}: no cell {args.macro} in {args.gds}", [])
    placements = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())
    if placements != args.copies:
        problems.append(f"{placements} placements of {args.macro} in {args.design}, {args.copies} expected")
    shapes = sum(macro.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in macro.each_inst())
    if shapes == 0 or children == 0:
        problems.append(f"{args.macro} has {shapes} shapes and {children} instances: not merged")
    if problems:
        return fail(f"GDS of {args.design}: the slices are not merged as {args.copies} drawn copies", problems)
    print(f"CHECK VIEWS PASS: GDS of {args.design}: {placements} placements of {args.macro}, drawn with "
          f"{shapes} shapes and {children} instances")
    return 0


def write_wrapper(args):
    """A netlist of one instance of the design's timing view with ports of
    the same names, for timing the view alone."""
    ports = declarations(args.netlist, args.design)
    names = [name.strip() for _, _, name in ports]
    with open(args.out, "w") as handle:
        handle.write(f"module {args.module} ({', '.join(names)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name.strip()};\n")
        handle.write(f"  {args.design} u_view ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports")
    ports.add_argument("--design", required=True)
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--lef", required=True)
    ports.add_argument("--lib", nargs="+", required=True)

    corners = commands.add_parser("corners")
    corners.add_argument("--design", required=True)
    corners.add_argument("--slow", required=True)
    corners.add_argument("--fast", required=True)
    corners.add_argument("--max-ratio", type=float, default=4.0)
    corners.add_argument("--min-median", type=float, default=1.3)
    corners.add_argument("--max-median", type=float, default=2.5)

    timing = commands.add_parser("timing")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--model", required=True)
    timing.add_argument("--margin", type=float, required=True, help="ps")
    timing.add_argument("--bounded", nargs="*", default=[],
                        help="inputs whose setup is a bound from the pin, which the model can't hold")

    gds = commands.add_parser("gds")
    gds.add_argument("--design", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--macro", required=True)
    gds.add_argument("--copies", type=int, required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--design", required=True)
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"ports": check_ports, "corners": check_corners, "timing": check_timing, "gds": check_gds,
                "wrapper": write_wrapper}
    sys.exit(handlers[args.command](args))


if __name__ == "__main__":
    main()
