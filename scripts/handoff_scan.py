#!/usr/bin/env python3

import argparse
import json
import sys


def fail(message):
    sys.exit(f"HANDOFF SCAN FAIL: {message}")


def slice_groups(top):
    """The group of each slice instance, from the top's chains through it."""
    groups = {}
    for chain in top["chains"]:
        for segment in chain.get("segments", []):
            groups.setdefault(segment["instance"], set()).add(str(chain["group"]))
    split = {instance: sorted(found) for instance, found in groups.items() if len(found) > 1}
    if split:
        fail(f"slices with chains in several groups: {split}")
    return {instance: found.pop() for instance, found in sorted(groups.items())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--definition", required=True, help="LEVEL.scan.json of the final stage")
    parser.add_argument("--top", required=True, help="the top's scan.json, for the slices' groups")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    definition = json.load(open(args.definition))
    chains = definition.get("chains", [])
    if not chains:
        fail(f"{args.definition} has no chains")
    groups = slice_groups(json.load(open(args.top)))
    is_top = any(chain.get("segments") for chain in chains)

    latches = 0
    for chain in chains:
        for key in ("scan_in", "scan_out", "group", "length", "cells"):
            if key not in chain:
                fail(f"chain {chain.get('chain')} of {args.definition} has no {key}")
        latches += len(chain.get("lockup_latches", []))
        if is_top:
            chain["phase"] = f"phase {chain['group']}"
            for segment in chain.get("segments", []):
                if groups.get(segment["instance"]) != str(chain["group"]):
                    fail(f"chain {chain['chain']} of group {chain['group']} passes through {segment['instance']} "
                         f"of group {groups.get(segment['instance'])}")
        else:
            chain["phase"] = str(chain["group"])

    # ADDED FOR THE HAND-OFF
    definition["generated"] = (f"hand-off copy of {args.definition}, with 'phase', 'phases' and "
                               f"'lockup_latches' added by scripts/handoff_scan.py")
    if is_top:
        definition["phases"] = ("in shift, chains of group G shift on phase G, which the group's clock mux "
                                "passes while test_mode is high; slices " +
                                ", ".join(f"{instance} in group {group}" for instance, group in groups.items()))
    else:
        definition["phases"] = ("every chain shifts on the slice's clock pin clk; at the top that pin takes "
                                "the phase of the slice's group: " +
                                ", ".join(f"{instance} phase {group}" for instance, group in groups.items()))
    if latches:
        definition["lockup_latches"] = f"{latches} lockup latches, listed under each chain in chain order"
    else:
        definition["lockup_latches"] = ("none: every chain starts and ends in one group and shifts on that "
                                        "group's phase alone, so no chain passes from one phase to another "
                                        "and no lockup latch is needed")
    # The chains go last, after what was added.
    definition["chains"] = definition.pop("chains")
    with open(args.out, "w") as handle:
        json.dump(definition, handle, indent=1)
        handle.write("\n")
    print(f"{args.out}: {len(chains)} chains, {latches} lockup latches")


if __name__ == "__main__":
    main()
