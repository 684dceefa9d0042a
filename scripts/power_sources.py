#!/usr/bin/env python3
"""Keep the IR feed points of a sign-off configuration equal to the grid's bumps.

The grid stage writes the feed points it found under each bump
(LEVEL.bumps.toml). 'write' copies them into the [power] table of the
configuration, and 'check' fails when the two differ.
"""
import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
PER_LINE = 4


def read_bumps(path):
    with open(path, "rb") as file:
        sources = tomllib.load(file).get("sources", {})
    missing = [net for net in NETS if not sources.get(net)]
    if missing:
        sys.exit(f"POWER SOURCES FAIL: {path} has no feed points for {', '.join(missing)}")
    return {net: [tuple(point) for point in sources[net]] for net in NETS}


def read_configuration(path):
    with open(path, "rb") as file:
        power = tomllib.load(file).get("power", {})
    sources = power.get("sources", {})
    return {net: [tuple(point) for point in sources.get(net, [])] for net in NETS}


def format_net(net, points):
    items = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points]
    lines = [", ".join(items[i:i + PER_LINE]) for i in range(0, len(items), PER_LINE)]
    return f"sources.{net} = [\n    " + ",\n    ".join(lines) + "\n]\n"


def write(bumps, path):
    with open(path) as file:
        text = file.read()
    for net in NETS:
        pattern = re.compile(rf"^sources\.{net} = \[.*?^\]\n", re.S | re.M)
        if not pattern.search(text):
            sys.exit(f"POWER SOURCES FAIL: {path} has no sources.{net} list to replace")
        text = pattern.sub(lambda match: format_net(net, bumps[net]), text, count=1)
    with open(path, "w") as file:
        file.write(text)


def check(bumps, path):
    configured = read_configuration(path)
    failed = False
    for net in NETS:
        grid, listed = set(bumps[net]), set(configured[net])
        for point in sorted(grid - listed):
            print(f"POWER SOURCES: {net} feed point {list(point)} of the grid is not in {path}")
            failed = True
        for point in sorted(listed - grid):
            print(f"POWER SOURCES: {net} feed point {list(point)} in {path} is on no bump of the grid")
            failed = True
    if failed:
        print(f"POWER SOURCES FAIL: run scripts/power_sources.py write on {path}")
        return 1
    counts = ", ".join(f"{len(bumps[net])} {net}" for net in NETS)
    print(f"POWER SOURCES PASS: {counts} feed points")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("bumps")
    parser.add_argument("configuration")
    arguments = parser.parse_args()
    bumps = read_bumps(arguments.bumps)
    if arguments.action == "write":
        write(bumps, arguments.configuration)
        return check(bumps, arguments.configuration)
    return check(bumps, arguments.configuration)


if __name__ == "__main__":
    sys.exit(main())
