#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib

SCHEMES = ("shift", "capture", "shift-to-capture", "capture-to-shift")


def read_report(path):
    lib.need_file(path, "timing report")
    data = {"clocks": {}, "sinks": {}, "fabric": [], "network": [], "blocks": [], "parasitics": None,
            "ended": False, "path": path}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "corner":
                data["corner"] = words[1]
            elif kind == "mode":
                data["mode"] = words[1] if len(words) > 1 else ""
            elif kind == "parasitics":
                data["parasitics"] = " ".join(words[1:])
            elif kind == "clocks":
                data["clock_mode"] = words[1] if len(words) > 1 else "propagated"
            elif kind == "clock":
                edges = [float(value) for value in words[5].split(",")] if len(words) > 5 else [0.0]
                data["clocks"][words[1]] = (float(words[3]), edges[0])
            elif kind == "block":
                data["blocks"].append((words[1], words[2], float(words[3]), float(words[4]), float(words[5])))
            elif kind in ("sink", "fabric"):
                clock, pin = words[1], words[2]
                early, late, slew = (float(value) for value in words[3:6])
                data["sinks"].setdefault(clock, []).append((pin, early, late, slew))
                if kind == "fabric":
                    data["fabric"].append((pin, early, late, slew))
            elif kind == "network":
                data["network"].append((words[1], words[2], max(float(words[3]), float(words[4]))))
            elif kind == "end":
                data["ended"] = True
            else:
                raise lib.CheckError(f"unparsed line in {path}: {line.strip()[:80]}")
    if not data["ended"]:
        raise lib.CheckError(f"{path} is cut short")
    return data


def edge_report_of(path):
    return os.path.splitext(path)[0] + ".edges.txt"


def read_edges(path):
    lib.need_file(path, "edge measurement")
    edges = {"groups": [], "pairs": [], "worst": None, "limit": None}
    pair = re.compile(r"(\S+)\s+group (\d) to group (\d)\s+([-\d.]+) ps nominal\s+([-\d.]+) ps apart, (met|MISSED)$")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0].isdigit():
                edges["groups"].append((int(words[0]), float(words[1]), float(words[2])))
                continue
            match = pair.match(line.strip())
            if match:
                scheme, first, second, nominal, gap, verdict = match.groups()
                edges["pairs"].append((scheme, int(first), int(second), float(nominal), float(gap), verdict))
                continue
            match = re.match(r"worst separation ([-\d.]+) ps against ([-\d.]+) ps$", line.strip())
            if match:
                edges["worst"], edges["limit"] = float(match.group(1)), float(match.group(2))
    if edges["worst"] is None:
        raise lib.CheckError(f"{path} is cut short")
    return edges


def phase_of(clock):
    match = re.fullmatch(r"clk_shift(\d)", clock)
    return int(match.group(1)) if match else None


def spread(entries):
    early = min(entry[1] for entry in entries)
    late = max(entry[2] for entry in entries)
    return early, late


def add_slices(data, slice_data, corner, problems):
    """Each slice's flops see its clock pin's arrival plus the slice's own
    insertion delay, from the slice's run at the same mode and corner."""
    if not data["blocks"]:
        return
    if slice_data is None:
        problems.append(f"{corner}: no slice report to add the slices' insertion delay")
        return
    inside = [entry for entries in slice_data["sinks"].values() for entry in entries]
    if not inside:
        problems.append(f"{corner}: the slice report has no registers")
        return
    early, late = spread(inside)
    slew = max(entry[3] for entry in inside)
    for clock, pin, pin_early, pin_late, _ in data["blocks"]:
        data["sinks"].setdefault(clock, []).append(
            (pin.split("/")[0] + " flops", pin_early + early, pin_late + late, slew))
    return f"{len(data['blocks'])} slices of {len(inside)} registers, {early:.1f} to {late:.1f} ps inside each"


def judge_corner(data, args, lines, slice_data):
    mode = data.get("mode", "")
    corner = f"{mode} {data['corner']}".strip()
    phases = mode in ("shift", "capture")
    problems = []
    slices = None
    if args.ideal_clocks:
        for clock, pin, early, late, slew in data["blocks"]:
            data["sinks"].setdefault(clock, []).append((pin.split("/")[0] + " flops", early, late, slew))
    else:
        slices = add_slices(data, slice_data, corner, problems)
    groups = {}
    for clock, entries in sorted(data["sinks"].items()):
        if phases and phase_of(clock) is None and clock != "clk_shift":
            continue
        if clock not in data["clocks"] or data["clocks"][clock][0] <= 0:
            problems.append(f"{corner}: {clock} has no period")
            continue
        groups[clock] = entries

    # INSERTION AND SKEW
    lines.append(f"{corner}: parasitics {data['parasitics']}, {data.get('clock_mode')} clocks")
    lines.append(f"  {'group':<12} {'sinks':>6} {'edge':>7} {'insertion early':>16} {'late':>8} "
                 f"{'skew':>7} {'clock pin slew':>15}")
    for clock, entries in groups.items():
        edge = data["clocks"][clock][1]
        early, late = spread(entries)
        slew = max(entry[3] for entry in entries)
        lines.append(f"  {clock:<12} {len(entries):>6} {edge:>7.0f} {early - edge:>16.1f} {late - edge:>8.1f} "
                     f"{late - early:>7.1f} {slew:>15.1f}")
    if data["fabric"] and phases:
        early, late = spread(data["fabric"])
        slew = max(entry[3] for entry in data["fabric"])
        edge = data["clocks"].get("clk_shift0", (0.0, 0.0))[1]
        lines.append(f"  {'fabric':<12} {len(data['fabric']):>6} {edge:>7.0f} {early - edge:>16.1f} {late - edge:>8.1f} "
                     f"{late - early:>7.1f} {slew:>15.1f}")

    if slices:
        lines.append(f"  sinks count each slice once: {slices}")

    # EDGE SEPARATION
    # The flow's measuring script reports the groups' edges beside the
    # clock report, in shift and in capture alike.
    if args.level == "top" and mode in ("shift", "capture"):
        edges = read_edges(edge_report_of(data["path"]))
        lines.append("  latency from clk_core to the flops, early to late: " +
                     ", ".join(f"group {group} {early:.0f} to {late:.0f}" for group, early, late in edges["groups"]))
        for scheme in SCHEMES:
            pairs = [pair for pair in edges["pairs"] if pair[0] == scheme]
            if not pairs:
                problems.append(f"{corner}: no {scheme} edges in the measurement")
                continue
            closest = min(pairs, key=lambda pair: pair[4])
            lines.append(f"  {scheme + ':':<17} closest group {closest[1]} to group {closest[2]}, "
                         f"{closest[4]:.0f} ps apart ({closest[3]:.0f} nominal)")
        for scheme, first, second, nominal, gap, verdict in edges["pairs"]:
            if verdict != "met":
                problems.append(f"{corner}: {scheme} group {first} to group {second} only {gap:.0f} ps apart")
        lines.append(f"  worst separation {edges['worst']:.0f} ps, at least {edges['limit']:.0f}")

    # CLOCK NETWORK SLEW
    if data["network"]:
        worst_slew = max(data["network"], key=lambda entry: entry[2])
        lines.append(f"  clock network: {len(data['network'])} pins, worst slew {worst_slew[2]:.1f} ps "
                     f"at {worst_slew[1]} ({worst_slew[0]})")
        if args.slew_limit is not None:
            over = [entry for entry in data["network"] if entry[2] > args.slew_limit]
            for clocks, pin, slew in sorted(over, key=lambda entry: -entry[2])[:10]:
                lines.append(f"    over {args.slew_limit:.0f} ps: {pin} {slew:.1f} ps ({clocks})")
            if over:
                problems.append(f"{corner}: {len(over)} clock network pins over {args.slew_limit:.0f} ps slew")
    else:
        problems.append(f"{corner}: no clock network pins in the report")

    if data["parasitics"] == "none" and not args.ideal_wires:
        problems.append(f"{corner}: no routed parasitics")
    if not groups:
        problems.append(f"{corner}: no clock reaches a register")
    if data.get("clock_mode") == "ideal" and not args.ideal_clocks:
        problems.append(f"{corner}: ideal clocks, so no clock tree was timed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--slice-reports", nargs="*", default=[])
    parser.add_argument("--summary", required=True)
    parser.add_argument("--slew-limit", type=float)
    parser.add_argument("--ideal-wires", action="store_true")
    parser.add_argument("--ideal-clocks", action="store_true")
    args = parser.parse_args()
    name = f"CHECK SHIFT EDGES {args.level}"
    try:
        lines = []
        problems = []
        slices = {}
        for path in args.slice_reports:
            report = read_report(path)
            slices[(report.get("mode"), report["corner"])] = report
        for path in args.reports:
            report = read_report(path)
            problems += judge_corner(report, args, lines, slices.get((report.get("mode"), report["corner"])))
    except (lib.CheckError, ValueError, IndexError, KeyError) as error:
        return lib.verdict(name, False, f"report not readable: {error}")
    if args.slew_limit is None:
        lines.append("no slew limit on clock paths in the constraints, so clock slews are reported only")
    early = []
    if args.ideal_wires:
        lines.append("wires taken as ideal: no routed parasitics were read")
        early.append("ideal wires")
    if args.ideal_clocks:
        lines.append("clocks taken as ideal: no clock tree was timed")
        early.append("ideal clocks")
    note = f", early run with {' and '.join(early)}" if early else ""
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines + problems) + "\n")
    for line in lines:
        print("  " + line)
    if problems:
        return lib.verdict(name, False, f"{len(problems)} problems, first: {problems[0]}")
    corners = ", ".join(os.path.basename(path) for path in args.reports)
    if args.level == "slice":
        return lib.verdict(name, True, f"one group, clock tree reported ({corners}{note})")
    return lib.verdict(name, True, f"every two groups' edges in shift, capture and between them at least "
                                   f"the limit apart ({corners}{note})")


if __name__ == "__main__":
    sys.exit(main())
