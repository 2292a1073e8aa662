#!/usr/bin/env python3
"""Write the approved ASAP7 cell list and the flow's don't-use list from the installed Liberty files."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_FLAVOURS = ("RVT", "LVT", "SLVT")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# yield list: removed in every vt
YIELD_RULES = [
    ("drive below x1", re.compile(r"xp\d+$")),
    ("aoi/oai 33 and 333", re.compile(r"^(AOI|OAI|AO|OA)(33|333)x")),
    ("full adder", re.compile(r"^FA")),
    ("half adder", re.compile(r"^HA")),
    ("majority", re.compile(r"^MAJ")),
]

# flow bars on top of the yield list
FLOW_RULES = [
    ("no scan twin", re.compile(r"^DFFHQx4$")),
    ("single-corner multi-bit flop", re.compile(r"^DFFHQN(H\d)?V\dX")),
]

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)


def physical_cells(path):
    cells = []
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master:
                if " ".join(words[1:]).rstrip(" ;") in PHYSICAL_CLASSES:
                    cells.append(master)
    return cells


def base_name(cell):
    return CELL_SUFFIX.sub("", cell)


def classify(cell):
    base = base_name(cell)
    for reason, pattern in YIELD_RULES + FLOW_RULES:
        if pattern.search(base):
            return reason
    return None


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=Path, default=platform / "lib" / "NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    libraries = sorted(
        path for path in args.lib_dir.iterdir()
        if any(f"_{vt}_" in path.name for vt in VT_FLAVOURS)
    )
    if not libraries:
        sys.exit(f"no ASAP7 Liberty files under {args.lib_dir}")

    cells = set()
    for path in libraries:
        cells.update(cell for cell in liberty_cells(path) if CELL_SUFFIX.search(cell))

    # fillers, decaps and taps have no liberty view and stay approved
    physical = set()
    for flavour in ("R", "L", "SL"):
        physical.update(physical_cells(args.lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))

    approved = set(physical)
    removed = {}
    for cell in cells:
        reason = classify(cell)
        if reason:
            removed[cell] = reason
        else:
            approved.add(cell)

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "approved_cells.txt").write_text("".join(f"{cell}\n" for cell in sorted(approved)))
    (args.out_dir / "dont_use_cells.txt").write_text("".join(f"{cell}\n" for cell in sorted(removed)))
    with open(args.out_dir / "removed_cells.tsv", "w") as handle:
        for cell in sorted(removed):
            handle.write(f"{cell}\t{removed[cell]}\n")

    counts = {}
    for reason in removed.values():
        counts[reason] = counts.get(reason, 0) + 1
    print(f"libraries read: {len(libraries)}")
    print(f"approved cells: {len(approved)} ({len(physical)} physical only)")
    print(f"removed cells: {len(removed)}")
    for reason, count in sorted(counts.items()):
        print(f"  {reason}: {count}")


if __name__ == "__main__":
    main()
