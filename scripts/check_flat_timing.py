#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib

# OpenSTA reports a slack of about 1e30 where no path is constrained.
NO_PATH_PS = 1e20
SHOWN_PATHS = 5


def read_report(path):
    lib.need_file(path, "timing report")
    data = {"parasitics": {}, "unannotated": {}, "references": [], "slack": {}, "paths": {"setup": [], "hold": []},
            "arrivals": [], "ended": False}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if data["ended"]:
                raise lib.CheckError(f"line after the end of {path}: {line.strip()[:80]}")
            if kind in ("mode", "corner") and len(words) == 2:
                data[kind] = words[1]
            elif kind == "copies" and len(words) == 2:
                data["copies"] = int(words[1])
            elif kind == "parasitics" and len(words) == 3:
                data["parasitics"][words[1]] = words[2]
            elif kind == "reference" and len(words) == 3:
                data["references"].append((words[1], words[2]))
            elif kind == "unannotated" and len(words) == 3:
                data["unannotated"][words[1]] = int(words[2])
            elif kind == "slack" and len(words) == 8 and words[2::2] == ["worst", "total", "violations"]:
                data["slack"][words[1]] = (float(words[3]), float(words[5]), int(words[7]))
            elif kind == "path" and len(words) == 5 and words[1] in data["paths"]:
                data["paths"][words[1]].append((float(words[2]), words[3], words[4]))
            elif kind == "arrival" and len(words) == 7:
                data["arrivals"].append((words[1], words[2], float(words[3]), int(words[4]),
                                         float(words[5]), float(words[6])))
            elif kind == "end" and len(words) == 1:
                data["ended"] = True
            else:
                raise lib.CheckError(f"unparsed line in {path}: {line.strip()[:80]}")
    if not data["ended"]:
        raise lib.CheckError(f"{path} is cut short")
    return data


def read_usage(path):
    """Run time and peak memory, as written by /usr/bin/time."""
    lib.need_file(path, "run time record")
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"peak_kb (\d+) elapsed_s ([\d.]+)", line.strip())
            if found:
                return int(found.group(1)) / 1024 / 1024, float(found.group(2))
    raise lib.CheckError(f"no run time in {path}")


def session_errors(path):
    lib.need_file(path, "session log")
    with open(path, errors="replace") as handle:
        return [line.strip() for line in handle if line.startswith("Error")]


def view_arrivals(top_path, slice_path):
    """Clock arrival at each copy's flops from the view-based timing: the
    arrival at the copy's clock pin plus the slice's own insertion delay."""
    blocks = []
    inside = []
    with open(top_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "block":
                blocks.append((words[1], words[2].split("/")[0], float(words[3]), float(words[4])))
    with open(slice_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "sink":
                inside.append((float(words[3]), float(words[4])))
    if not blocks or not inside:
        return {}
    early = min(entry[0] for entry in inside)
    late = max(entry[1] for entry in inside)
    return {(clock, copy): (pin_early + early, pin_late + late) for clock, copy, pin_early, pin_late in blocks}


def judge_run(args, mode, corner, lines, problems, table):
    name = f"{mode} {corner}"
    stem = os.path.join(args.out, f"{mode}_{corner}")
    if not os.path.isfile(stem + ".rc"):
        problems.append(f"{name}: no timing session ran")
        return
    status = lib.exit_status(stem + ".rc")
    errors = session_errors(stem + ".log")
    if status == 124:
        problems.append(f"{name}: timing session timed out")
    elif status > 128:
        problems.append(f"{name}: timing session killed by signal {status - 128}")
    elif status != 0:
        problems.append(f"{name}: timing session failed, exit {status}" + (f" ({errors[0][:100]})" if errors else ""))
    elif errors:
        problems.append(f"{name}: {len(errors)} errors in the session log, first: {errors[0][:100]}")
    if status != 0:
        return
    memory, seconds = read_usage(stem + ".time")
    data = read_report(stem + ".txt")
    if data.get("mode") != mode or data.get("corner") != corner:
        problems.append(f"{name}: report is of {data.get('mode')} {data.get('corner')}")
        return

    # PARASITICS
    copies = [copy for copy in data["parasitics"] if copy != "top"]
    if "top" not in data["parasitics"]:
        problems.append(f"{name}: no parasitics read for the top")
    if sorted(copies) != sorted(args.copies) or data.get("copies") != len(args.copies):
        problems.append(f"{name}: parasitics for copies {' '.join(sorted(copies))}, expected {' '.join(args.copies)}")
    for owner, count in sorted(data["unannotated"].items()):
        if count:
            problems.append(f"{name}: {count} loaded nets without parasitics in {owner}")
    if sorted(data["unannotated"]) != sorted(["top"] + list(args.copies)):
        problems.append(f"{name}: annotation not counted for every copy")

    # SLACK
    row = [mode, corner]
    for check in ("setup", "hold"):
        if check not in data["slack"]:
            problems.append(f"{name}: no {check} slack in the report")
            row += ["-", "-", "-"]
            continue
        worst, total, violations = data["slack"][check]
        if worst >= NO_PATH_PS:
            problems.append(f"{name}: no constrained {check} path")
            row += ["none", "-", "-"]
            continue
        row += [f"{worst:.1f}", f"{total:.1f}", str(violations)]
        if worst < 0:
            endpoint = data["paths"][check][0][1] if data["paths"][check] else "?"
            problems.append(f"{name}: {check} slack {worst:.1f} ps, total {total:.1f} ps at {violations} endpoints, "
                            f"worst at {endpoint}")
    row += [f"{seconds / 60:.1f}", f"{memory:.1f}"]
    table.append(row)

    lines.append(f"{name}")
    for check in ("setup", "hold"):
        for slack, endpoint, startpoint in data["paths"][check][:SHOWN_PATHS]:
            lines.append(f"  {check:<5} {slack:>9.1f}  {endpoint}  from {startpoint}")
    for clock, pin in data["references"]:
        lines.append(f"  port budgets of {clock} count from {pin}")
        if pin.split("/")[0] in args.copies:
            problems.append(f"{name}: port budgets of {clock} count from a slice's flop, {pin}")

    # CLOCK ARRIVAL AT THE SLICE FLOPS
    views = {}
    top_view = os.path.join(args.view_reports, "top", f"{mode}_{corner}.txt") if args.view_reports else ""
    slice_view = os.path.join(args.view_reports, "slice", f"{mode}_{corner}.txt") if args.view_reports else ""
    if top_view and os.path.isfile(top_view) and os.path.isfile(slice_view):
        views = view_arrivals(top_view, slice_view)
    clocks = sorted({entry[0] for entry in data["arrivals"]})
    if not clocks:
        problems.append(f"{name}: no clock reaches the slice flops")
    for clock in clocks:
        entries = [entry for entry in data["arrivals"] if entry[0] == clock]
        edge = entries[0][2]
        slowest = max(entries, key=lambda entry: entry[5])
        fastest = min(entries, key=lambda entry: entry[4])
        text = (f"  {clock} at the flops of {len(entries)} copies ({sum(entry[3] for entry in entries)} registers): "
                f"fastest {fastest[4] - edge:.1f} ps ({fastest[1]}), slowest {slowest[5] - edge:.1f} ps ({slowest[1]})")
        matched = [views[(clock, entry[1])] for entry in entries if (clock, entry[1]) in views]
        if len(matched) == len(entries):
            text += (f"; on the views {min(view[0] for view in matched) - edge:.1f} to "
                     f"{max(view[1] for view in matched) - edge:.1f} ps")
        lines.append(text)
    if not views:
        lines.append(f"  no view-based reports of {name}, so the arrivals are not compared")
    else:
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(top_view)).strftime("%Y-%m-%d %H:%M")
        lines.append(f"  view-based arrivals from {top_view} and {slice_view} ({stamp})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--view-reports", default="")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    name = "CHECK FLAT TIMING"

    lines = []
    problems = []
    table = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                judge_run(args, mode, corner, lines, problems, table)
            except (lib.CheckError, ValueError, IndexError, KeyError) as error:
                problems.append(f"{mode} {corner}: report not readable: {error}")

    heading = ["mode", "corner", "setup WNS", "TNS", "viol.", "hold WNS", "TNS", "viol.", "min", "GB"]
    widths = [max(len(str(row[column])) for row in [heading] + table) for column in range(len(heading))]
    rows = [" ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [heading] + table]
    text = ["slack in ps, run time in minutes, peak memory in GB"] + rows + lines + problems
    with open(args.summary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for line in rows + lines:
        print("  " + line)
    for problem in problems:
        print("  " + problem)
    runs = len(args.modes) * len(args.corners)
    if problems:
        return lib.verdict(name, False, f"{len(problems)} problems in {runs} runs, first: {problems[0]}")
    return lib.verdict(name, True, f"setup and hold met in {' '.join(args.modes)} at {' '.join(args.corners)}")


if __name__ == "__main__":
    sys.exit(main())
