#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_xprop_tb.sv")
    sram = os.path.abspath(lib.need_file(args.sram, "SRAM model"))
    if args.level == "rtl":
        if not args.rtl:
            raise lib.CheckError("no RTL files given")
        sources = [os.path.abspath(lib.need_file(path, "RTL file")) for path in args.rtl]
        libraries = []
    else:
        netlists = lib.snapshot([lib.need_file(args.netlist, "top netlist"),
                                 lib.need_file(args.slice_netlist, "slice netlist")],
                                os.path.join(args.out, "inputs"))
        wrappers = os.path.abspath(os.path.join(args.out, "flavours.v"))
        lib.write_vt_wrappers(netlists, wrappers)
        # Both levels carry the wrapper modules that synthesis kept, such as
        # the clock gate, so the slice's copies of them are left out.
        lib.drop_repeated_modules(netlists[0], netlists[1])
        sources = netlists + [wrappers]
        libraries = []
    lib.write_list(os.path.join(args.out, "sources.txt"), [bench] + sources + [sram])
    lib.write_list(os.path.join(args.out, "libraries.txt"), libraries + lib.kit_model_files())
    print(f"four-state run of the {args.level} prepared in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "judge"])
    parser.add_argument("--level", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--rtl", nargs="*")
    parser.add_argument("--netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--sram")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = f"CHECK XPROP {args.level}"
    try:
        if args.command == "prepare":
            return prepare(args)
        return lib.judge_simulation(args.out, "XPROP", name)
    except lib.CheckError as error:
        return lib.verdict(name, False, str(error))


if __name__ == "__main__":
    sys.exit(main())
