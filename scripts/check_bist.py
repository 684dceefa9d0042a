#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib

MACROS = {"slice": 4, "top": 32}


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(here, f"check_bist_{args.level}_tb.sv")
    sram = os.path.abspath(lib.need_file(args.sram, "SRAM model"))
    inputs = [lib.need_file(args.netlist, f"{args.level} netlist")]
    if args.level == "top":
        inputs.append(lib.need_file(args.slice_netlist, "slice netlist"))
    netlists = lib.snapshot(inputs, os.path.join(args.out, "inputs"))
    wrappers = os.path.abspath(os.path.join(args.out, "flavours.v"))
    lib.write_vt_wrappers(netlists, wrappers)
    lib.write_list(os.path.join(args.out, "sources.txt"), [bench] + netlists + [wrappers, sram])
    lib.write_list(os.path.join(args.out, "libraries.txt"), lib.kit_model_files())
    print(f"BIST run of the {args.level} netlist {args.netlist} prepared in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "judge"])
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--sram")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = f"CHECK BIST {args.level}"
    try:
        if args.command == "prepare":
            return prepare(args)
        return lib.judge_simulation(args.out, "BIST", name, f", {MACROS[args.level]} macros")
    except lib.CheckError as error:
        return lib.verdict(name, False, str(error))


if __name__ == "__main__":
    sys.exit(main())
