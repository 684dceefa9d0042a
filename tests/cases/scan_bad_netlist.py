#!/usr/bin/env python3

import argparse
import json
import re
import sys


def find_statement(text, instance):
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
        if not match:
            sys.exit(f"instance {instance} not in the netlist")
        start = match.start()
    end = text.find(";", start)
    return start, end


def scan_input(text, instance):
    start, end = find_statement(text, instance)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"no SI pin on {instance}")
    return match.group(1).strip()


def set_scan_input(text, instance, net):
    start, end = find_statement(text, instance)
    statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut"])
    parser.add_argument("netlist")
    parser.add_argument("definition")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=300)
    parser.add_argument("--second-chain", type=int)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = {entry["chain"]: entry for entry in json.load(open(args.definition))["chains"]}
    cells = [name.replace("\\", "") for name in chains[args.chain]["cells"]]
    second_chain = args.chain if args.second_chain is None else args.second_chain
    other = [name.replace("\\", "") for name in chains[second_chain]["cells"]]

    if args.fault == "swap":
        # Cells at positions first and second trade places, so each chain
        # keeps its length and only the order differs from the definition.
        a, b = cells[args.first - 1], other[args.second - 1]
        after_a, after_b = cells[args.first], other[args.second]
        into_a, into_b = scan_input(text, a), scan_input(text, b)
        into_after_a, into_after_b = scan_input(text, after_a), scan_input(text, after_b)
        text = set_scan_input(text, a, into_b)
        text = set_scan_input(text, b, into_a)
        text = set_scan_input(text, after_a, into_after_b)
        text = set_scan_input(text, after_b, into_after_a)
        print(f"{a} (chain {args.chain} position {args.first}) and "
              f"{b} (chain {second_chain} position {args.second}) swapped")
    else:
        cell = cells[args.first - 1]
        text = set_scan_input(text, cell, "1'b0")
        print(f"chain {args.chain}: cut at {cell} (position {args.first}), SI tied low")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
