#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lib as lib

SLICE_UTILIZATION_PCT = 53.0
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
SLICES = 8

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        lib.need_file(path, "LEF")
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    current = (words[0], words[1])
                elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    (sizes if current[0] == "MACRO" else sites)[current[1]] = size
                    current = None
    return sizes, sites


class Def:
    def __init__(self, path):
        lib.need_file(path, "DEF")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []     # (name, master, x, y, orient)
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                        self.die = numbers[:4]
                    elif stripped.startswith("ROW "):
                        words = stripped.split()
                        # ROW name site x y orient DO nx BY ny STEP sx sy
                        self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                          int(words[9]), int(words[11]), int(words[12])))
                    elif stripped.startswith("COMPONENTS "):
                        section = "components"
                    continue
                if stripped.startswith("END COMPONENTS"):
                    break
                statement.append(stripped)
                if stripped.endswith(";"):
                    self._component(" ".join(statement))
                    statement = []
        if self.units is None or self.die is None:
            raise lib.CheckError(f"{self.path} has no units or die area")
        if section is None:
            raise lib.CheckError(f"{self.path} has no components")

    def _component(self, text):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise lib.CheckError(f"unparsed component in {self.path}: {text[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        x, y, orient = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
        self.components.append((match.group(1).replace("\\", ""), match.group(2), x, y, orient))


# UTILIZATION
def utilization(slice_def, sizes, sites):
    units = slice_def.units
    if not slice_def.rows:
        raise lib.CheckError(f"{slice_def.path} has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in slice_def.rows:
        width, height = sites.get(site, (None, None))
        if width is None:
            raise lib.CheckError(f"site {site} is in no LEF")
        span_x = (count_x - 1) * step_x + width * units if count_x > 1 else width * units
        span_y = (count_y - 1) * step_y + height * units if count_y > 1 else height * units
        boxes.append((x, y, x + span_x, y + span_y))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    missing = set()
    for _, master, *_ in slice_def.components:
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if missing:
        raise lib.CheckError("no LEF size for " + ", ".join(sorted(missing)[:5]))
    return 100.0 * used / core_area, used, core_area


# CHANNELS
def channels(top_def, slice_size, slice_master):
    units = top_def.units
    width, height = slice_size
    boxes = []
    for name, master, x, y, orient in top_def.components:
        if master != slice_master:
            continue
        if x is None:
            raise lib.CheckError(f"{name} is not placed")
        if orient in ("E", "W", "FE", "FW"):
            box = (x / units, y / units, x / units + height, y / units + width)
        else:
            box = (x / units, y / units, x / units + width, y / units + height)
        boxes.append((name, box))
    if len(boxes) != SLICES:
        raise lib.CheckError(f"{len(boxes)} slices placed in {top_def.path}, expected {SLICES}")
    gaps = []
    for name_a, a in boxes:
        for name_b, b in boxes:
            if name_a == name_b:
                continue
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0 and b[0] >= a[2] - 1e-6:
                if not any(c[0] >= a[2] - 1e-6 and c[2] <= b[0] + 1e-6 and min(a[3], c[3]) > max(a[1], c[1])
                           for other, c in boxes if other not in (name_a, name_b)):
                    gaps.append((b[0] - a[2], f"{name_a} to {name_b}, east"))
            if overlap_x > 0 and b[1] >= a[3] - 1e-6:
                if not any(c[1] >= a[3] - 1e-6 and c[3] <= b[1] + 1e-6 and min(a[2], c[2]) > max(a[0], c[0])
                           for other, c in boxes if other not in (name_a, name_b)):
                    gaps.append((b[1] - a[3], f"{name_a} to {name_b}, north"))
            if overlap_x > 1e-6 and overlap_y > 1e-6:
                gaps.append((-min(overlap_x, overlap_y), f"{name_a} overlaps {name_b}"))
    return gaps


# VT MIX
def vt_share(components, skip_master=None):
    counted = [master for _, master, *_ in components
               if not PHYSICAL_ONLY.match(master) and master != skip_master
               and master.find("_ASAP7_75t_") > 0]
    slvt = sum(1 for master in counted if SLVT.search(master))
    return slvt, len(counted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    name = "CHECK TARGETS"
    try:
        sizes, sites = read_lef_sizes(args.lefs)
        slice_def = Def(args.slice_def)
        top_def = Def(args.top_def)
        rows = []
        problems = []

        percent, used, core = utilization(slice_def, sizes, sites)
        rows.append(("slice utilization", f"{percent:.1f}%", f"at most {SLICE_UTILIZATION_PCT:.0f}%",
                     f"{used:.0f} of {core:.0f} um2, cells, taps and macros over the core"))
        if percent > SLICE_UTILIZATION_PCT:
            problems.append(f"slice utilization {percent:.1f}%")

        units = slice_def.units
        slice_size = ((slice_def.die[2] - slice_def.die[0]) / units, (slice_def.die[3] - slice_def.die[1]) / units)
        gaps = channels(top_def, slice_size, "lltlb_slice")
        if not gaps:
            raise lib.CheckError("no channel between slices found")
        widest = max(gaps)
        narrowest = min(gaps)
        rows.append(("widest top channel", f"{widest[0]:.2f} um", f"at most {CHANNEL_UM:.0f} um", widest[1]))
        rows.append(("narrowest top channel", f"{narrowest[0]:.2f} um", "above 0", narrowest[1]))
        for gap, where in gaps:
            if gap > CHANNEL_UM + 1e-6:
                problems.append(f"channel {where} is {gap:.2f} um")
            if gap <= 0:
                problems.append(f"{where} ({gap:.2f} um)")

        slice_slvt, slice_cells = vt_share(slice_def.components)
        top_slvt, top_cells = vt_share(top_def.components, "lltlb_slice")
        block_slvt = SLICES * slice_slvt + top_slvt
        block_cells = SLICES * slice_cells + top_cells
        for label, slvt, cells in (("SLVT share, slice", slice_slvt, slice_cells),
                                   ("SLVT share, top's own", top_slvt, top_cells),
                                   ("SLVT share, block", block_slvt, block_cells)):
            share = 100.0 * slvt / cells if cells else 0.0
            limit = f"at most {SLVT_PCT:.0f}%" if label.endswith("block") else "reported"
            rows.append((label, f"{share:.1f}%", limit, f"{slvt} of {cells} cells, taps and fill left out"))
        if block_cells == 0:
            raise lib.CheckError("no standard cells counted")
        if 100.0 * block_slvt / block_cells > SLVT_PCT:
            problems.append(f"SLVT share {100.0 * block_slvt / block_cells:.1f}% of the block")
    except (lib.CheckError, ValueError, IndexError) as error:
        return lib.verdict(name, False, str(error))

    lines = [f"stage {args.stage}: {args.slice_def}, {args.top_def}",
             f"{'target':<24} {'figure':>10} {'limit':>14}  note"]
    lines += [f"{label:<24} {figure:>10} {limit:>14}  {note}" for label, figure, limit, note in rows]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines + problems) + "\n")
    for line in lines:
        print("  " + line)
    if problems:
        return lib.verdict(name, False, f"stage {args.stage}: " + "; ".join(problems))
    return lib.verdict(name, True, f"stage {args.stage}: every target met")


if __name__ == "__main__":
    sys.exit(main())
