#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# Where each file of the set comes from, by its name in the hand-off folder:
# the file it copies or is made from, and what made that. LEVEL stands for
# the level's folder name.
ORIGINS = [
    (r"(?P<level>\w+)/(?P=level)\.(gds|v)$", "build/{level}/final/{name}", "stage", "build/{level}/final/inputs.stamp"),
    (r"(?P<level>\w+)/(?P=level)(\.lef|\.bumps\.csv|_(SS|FF)\.lib)$", "build/{level}/final/{name}", "stage",
     "build/{level}/final/views.stamp"),
    (r"(?P<level>\w+)/(?P=level)\.scan\.json$", "build/{level}/final/{name}", "stage",
     "build/{level}/final/inputs.stamp"),
    (r"(?P<level>\w+)/(?P=level)_(?P<mode>\w+)\.sdc$", "constraints/{level}/{mode}.sdc", "hand-off",
     "scripts/write_mode_sdc.tcl on build/{level}/final/{level}.v"),
    (r"(?P<level>\w+)/(?P=level)_(?P<corner>SS|FF)\.spef$", "{run}/parasitics/{corner}.spef", "sign-off", "{run}"),
    (r"(?P<level>\w+)/ir/(?P=level)_flat_(?P<mode>func|shift)_\w+\.(png|csv)$", "build/checks/ir_flat/{mode}",
     "flat IR analysis", "scripts/check_ir_flat.py"),
    (r"(?P<level>\w+)/ir/(?P=level)_(?P<mode>func|shift)_\w+\.(png|txt)$", "{run}/ir", "sign-off", "{run}"),
    (r"checks/.*$", "read-back of this set", "hand-off", "scripts/check_views.py"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def changed_since(stamp):
    """Files that a stage's stamp names whose content is no longer the one
    it recorded."""
    changed = []
    for line in open(stamp):
        words = line.split()
        if len(words) == 3 and words[0] == "file":
            if not os.path.isfile(words[1]) or digest(words[1]) != words[2]:
                changed.append(words[1])
    return changed


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def signoff_run(level, mode, runs):
    variant = "-shift" if mode == "shift" else runs.get(level, "")
    return f"build/signoff/{level}{variant}"


def run_label(path):
    """A stage by its stamp's own digest, a sign-off run by its name and verdict."""
    if path.endswith(".stamp"):
        return f"{path} {digest(path)[:12]}" if os.path.isfile(path) else f"{path} (missing)"
    report = os.path.join(path, "report.json")
    if os.path.isfile(report):
        record = json.load(open(report))
        return f"{path} {record.get('name')} {record.get('verdict')}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--expect", required=True, help="file listing every file that the set must hold")
    parser.add_argument("--func-variant", action="append", default=[], metavar="LEVEL=VARIANT",
                        help="sign-off variant of a level's functional run")
    parser.add_argument("--record", default="", help="the run record that this set belongs to")
    parser.add_argument("--stamps", nargs="+", default=[],
                        help="every stage stamp beneath the set, from synthesis on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    runs = dict(item.split("=", 1) for item in args.func_variant)

    # EVERY FILE PRESENT AND FILLED
    expected = [line.strip() for line in open(args.expect) if line.strip()]
    problems = []
    for path in expected:
        if not os.path.isfile(path):
            problems.append(f"HANDOFF MISSING: {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"HANDOFF EMPTY: {path}")
    present = []
    for folder, _, names in os.walk(args.root):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), args.root)
            if relative != os.path.relpath(args.out, args.root) and not relative.startswith("logs/"):
                present.append(relative)
    present.sort()
    for name in present:
        if os.path.getsize(os.path.join(args.root, name)) == 0:
            problems.append(f"HANDOFF EMPTY: {os.path.join(args.root, name)}")

    # STAGES BENEATH THE SET
    # A stage is stale when make would redo it: a file that its stamp names
    # has changed since. A view can be fresh against its own stage and still
    # rest on a netlist of older sources.
    for stamp in args.stamps:
        if not os.path.isfile(stamp):
            problems.append(f"HANDOFF MISSING: {stamp}")
            continue
        for path in changed_since(stamp):
            problems.append(f"HANDOFF STALE: {path} changed since {stamp} was written")
    if problems:
        for problem in sorted(set(problems)):
            print(problem)
        sys.exit(f"HANDOFF FAIL: {len(set(problems))} files of the set or stages beneath it are missing, "
                 f"empty or stale")

    # MANIFEST
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    rows = []
    for name in present:
        for pattern, source, kind, maker in ORIGINS:
            match = re.match(pattern, name)
            if not match:
                continue
            fields = match.groupdict()
            level = fields.get("level", "")
            fields.update(name=os.path.basename(name),
                          run=signoff_run(level, fields.get("mode", "func"), runs) if level else "")
            rows.append((digest(os.path.join(args.root, name)), os.path.getsize(os.path.join(args.root, name)),
                         name, source.format(**fields), kind, run_label(maker.format(**fields))))
            break
        else:
            sys.exit(f"HANDOFF FAIL: {name} has no known origin")
    with open(args.out, "w") as handle:
        handle.write(f"# commit {commit}{' with uncommitted changes' if changed else ''}\n")
        handle.write(f"# run record {args.record or 'none named'}\n")
        handle.write(f"# {len(args.stamps)} stage stamps hold the content of every file that they name\n")
        handle.write("# sha256\tbytes\tfile\tsource\tmade by\trun\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    print(f"HANDOFF MANIFEST: {len(rows)} files in {args.out}")


if __name__ == "__main__":
    main()
