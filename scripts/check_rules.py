#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib

NAME = "CHECK RULES"
SLICES = [f"slice {index}" for index in range(8)]

# Each rule rides on these runs, and every counter named here must be above
# zero in every instance, summed over those runs.
RULES = {
    "sram_select": (None, SLICES, ["selected", "empty", "quiet"]),
    "bist_words": (["bist"], SLICES, ["runs", "words"]),
    "bist_busy": (["bist"], SLICES, ["engine", "init"]),
    "live_after_init": (["resets"], SLICES, ["setup", "initializations"]),
    "sweep_settle": (["shootdown", "workload"], SLICES, ["sweeps", "written"]),
    "stray_saturate": (["resets"], ["top"], ["saturations"]),
}

SEEN = re.compile(r"^RULES SEEN (\w+) (slice \d|top): (.*)$")
FAIL = re.compile(r"^RULES FAIL (\w+) (slice \d|top): ")


def read_bench_source(path):
    files = []
    for line in open(lib.need_file(path, "bench file list")):
        line = line.split("//")[0].strip()
        if line:
            files.append(lib.need_file(line, "bench source"))
    return files


def prepare(args):
    sources = read_bench_source(args.bench)
    sources += [lib.need_file(path, "RTL source") for path in args.rtl]
    sources += [lib.need_file(path, "checker") for path in args.checkers]
    for run in args.runs:
        folder = os.path.join(args.out, run)
        os.makedirs(folder, exist_ok=True)
        lib.write_list(os.path.join(folder, "sources.txt"), [os.path.abspath(path) for path in sources])
        lib.write_list(os.path.join(folder, "libraries.txt"), [])
    print(f"{len(args.runs)} runs with {len(args.rtl)} RTL files and {len(args.checkers)} checkers "
          f"prepared in {args.out}")
    return 0


# A run passes the testbench when its last line, leaving out the simulator's
# own report and the checkers' lines, is BENCH PASS.
def judge_run(out, run, counts, problems):
    folder = os.path.join(out, run)
    try:
        status = lib.exit_status(os.path.join(folder, "sim.rc"))
        lines = lib.log_lines(os.path.join(folder, "sim.log"), "")
    except lib.CheckError as error:
        problems.append(f"run {run}: {error}")
        return
    bench = [line for line in lines if not line.startswith(("- ", "RULES ")) and line.strip()]
    cycles = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")]
    first = {}
    for line in lines:
        match = FAIL.match(line)
        if match:
            first.setdefault((match.group(1), match.group(2)), line)
        match = SEEN.match(line)
        if match:
            values = dict(item.split("=") for item in match.group(3).split())
            counts.setdefault(run, {})[(match.group(1), match.group(2))] = {
                key: int(value) for key, value in values.items()}
    for line in first.values():
        print("  " + line)
    if any(line.startswith("BENCH FAIL") for line in lines):
        problems.append(f"run {run}: the testbench failed")
    if status == 124:
        problems.append(f"run {run}: timed out")
    elif status != 0:
        problems.append(f"run {run}: simulator exit {status}")
    last = bench[-1] if bench else "nothing"
    if last != "BENCH PASS":
        problems.append(f"run {run}: last line '{last}', not BENCH PASS")
    print(f"{NAME} run {run}: exit {status}, {last}, {cycles[-1] if cycles else 'no'} cycles")


def judge(args):
    counts = {}
    problems = []
    for run in args.runs:
        judge_run(args.out, run, counts, problems)

    failed = []
    for rule, (runs, instances, keys) in RULES.items():
        runs = runs or args.runs
        failures = {}
        for run in args.runs:
            for instance in instances:
                values = counts.get(run, {}).get((rule, instance))
                if values is None:
                    problems.append(f"{rule}: no counts from {instance} in run {run}")
                elif values.get("failures", 0):
                    failures[run] = failures.get(run, 0) + values["failures"]
        if failures:
            failed.append(f"{rule} ({', '.join(f'{count} in {run}' for run, count in failures.items())})")

        missing = [run for run in runs if run not in args.runs]
        if missing:
            problems.append(f"{rule} rides on {', '.join(missing)}, which did not run")
        totals = {}
        gaps = []
        for run in runs:
            for instance in instances:
                for key, value in counts.get(run, {}).get((rule, instance), {}).items():
                    if key == "min_gap":
                        if value >= 0:
                            gaps.append(value)
                    else:
                        totals[(instance, key)] = totals.get((instance, key), 0) + value
        for key in keys:
            unseen = [instance for instance in instances if totals.get((instance, key), 0) == 0]
            if unseen:
                problems.append(f"{rule}: {key} is zero in {', '.join(unseen)}")
        summary = [f"{key} {sum(totals.get((instance, key), 0) for instance in instances)}" for key in keys]
        if gaps:
            summary.append(f"min_gap {min(gaps)}")
        summary.append(f"failures {sum(failures.values())}")
        print(f"{NAME} {rule} on {', '.join(runs)}: {', '.join(summary)}")

    if failed or problems:
        for problem in problems[:12]:
            print("  " + problem)
        detail = "; ".join(failed + problems[:1])
        return lib.verdict(NAME, False, detail)
    return lib.verdict(NAME, True, f"{len(args.runs)} runs, {len(RULES)} rules exercised without a failure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "judge"])
    parser.add_argument("--bench")
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--checkers", nargs="+", default=[])
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            return prepare(args)
        return judge(args)
    except lib.CheckError as error:
        return lib.verdict(NAME, False, str(error))


if __name__ == "__main__":
    sys.exit(main())
