#!/usr/bin/env python3

import argparse
import json
import sys


def connection(instance):
    return f"( {instance} SI )"


def swap(text, first, second):
    text = text.replace(connection(first), "( SWAPPED SI )")
    text = text.replace(connection(second), connection(first))
    return text.replace("( SWAPPED SI )", connection(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "exchange", "cut"])
    parser.add_argument("def_file")
    parser.add_argument("definition")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second-chain", type=int, default=4)
    parser.add_argument("--second", type=int, default=300)
    args = parser.parse_args()

    chains = {entry["chain"]: entry["cells"] for entry in json.load(open(args.definition))["chains"]}
    cells, others = chains[args.chain], chains[args.second_chain]
    first, second = cells[args.first - 1], others[args.second - 1]
    after_first, after_second = cells[args.first], others[args.second]
    text = open(args.def_file).read()
    for instance in (first, second, after_first, after_second):
        if text.count(connection(instance)) != 1:
            sys.exit(f"{connection(instance)} is not in {args.def_file} exactly once")

    if args.fault == "swap":
        # The two scan inputs trade nets, so each chain runs on into the
        # other's tail and ends at the other's port.
        text = swap(text, first, second)
        print(f"SI of {first} (chain {args.chain} position {args.first}) and "
              f"{second} (chain {args.second_chain} position {args.second}) swapped")
    elif args.fault == "exchange":
        # The two cells trade places, so both chains run from port to port
        # but each holds a cell of the other.
        text = swap(swap(text, first, second), after_first, after_second)
        print(f"{first} (chain {args.chain} position {args.first}) and "
              f"{second} (chain {args.second_chain} position {args.second}) exchanged")
    else:
        text = text.replace(connection(first), "")
        print(f"chain {args.chain}: SI of {first} (position {args.first}) taken off its net")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
