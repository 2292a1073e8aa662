#!/usr/bin/env python3
"""Hold the top's placed database to the outline, channel and pin-side targets of the requirements."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

from spare_table import compare_with_plan, read_plan

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
set out [open {listing} w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set prefix {{{prefix}}}
foreach inst [$block getInsts] {{
  if {{$prefix ne "" && [string first $prefix [$inst getName]] == 0}} {{
    puts $out "spare [$inst getName] [[$inst getMaster] getName]"
  }}
  if {{![[$inst getMaster] isBlock]}} {{ continue }}
  set box [$inst getBBox]
  puts $out "block [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach bterm [$block getBTerms] {{
  if {{[$bterm getSigType] in {{POWER GROUND}}}} {{ continue }}
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts $out "port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
  if {{![llength [$bterm getBPins]]}} {{
    puts $out "port [$bterm getName] - - - -"
  }}
}}
close $out
"""

# A rectangle of about 2:1, taken as a width within a tenth of twice the height.
ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
CHANNEL_UM = 12.0
SLICES = 8
# a pin counts as on an edge when its shape lies within this distance of the die boundary
EDGE_UM = 1.0


def dump(database, prefix):
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        listing = Path(scratch) / "layout.txt"
        script.write_text(DUMP.format(database=Path(database).resolve(), listing=listing, prefix=prefix))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            sys.exit(f"{database}: openroad could not read the database\n{result.stdout}{result.stderr}")
        return [line.split() for line in listing.read_text().splitlines()]


def slice_index(name):
    found = re.search(r"g_slice\\?\[(\d+)\\?\]", name)
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed or routed top database")
    parser.add_argument("--spares", help="the top's spare plan, for a layout with spare cells")
    args = parser.parse_args()
    plan = read_plan(args.spares) if args.spares else None

    if not Path(args.database).exists():
        print(f"top floorplan: FAIL, no database {args.database}")
        return 1
    dbu = 1
    die = None
    blocks = {}
    ports = defaultdict(list)
    spares = Counter()
    for words in dump(args.database, plan["prefix"] if plan else ""):
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "die":
            die = [int(value) for value in words[1:5]]
        elif words[0] == "block":
            blocks[words[1]] = {"master": words[2], "box": [int(value) for value in words[3:7]]}
        elif words[0] == "port":
            ports[words[1]].append(None if words[2] == "-" else [int(value) for value in words[2:6]])
        elif words[0] == "spare":
            spares[words[2]] += 1
    failures = []

    def um(value):
        return value / dbu

    # outline
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    ratio = width / height
    print(f"outline: {width:.1f} x {height:.1f} um, {ratio:.2f}:1")
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"outline {ratio:.2f}:1, not within {ASPECT_TOLERANCE:.0%} of {ASPECT:.0f}:1")

    # slices in one row, west to east in port order, with narrow channels
    slices = {slice_index(name): block for name, block in blocks.items() if block["master"] == "wfq_slice"}
    if sorted(index for index in slices if index is not None) != list(range(SLICES)):
        failures.append(f"slice instances {sorted(slices)} are not 0 to {SLICES - 1}")
    else:
        by_x = sorted(slices, key=lambda index: slices[index]["box"][0])
        print(f"slices west to east: {' '.join(map(str, by_x))}")
        if by_x != list(range(SLICES)):
            failures.append("slices are not in port order west to east")
        rows = {(slices[index]["box"][1], slices[index]["box"][3]) for index in slices}
        if len(rows) != 1:
            failures.append("slices do not stand in one row")
        for west, east in zip(by_x, by_x[1:]):
            channel = um(slices[east]["box"][0] - slices[west]["box"][2])
            print(f"channel {west}-{east}: {channel:.3f} um")
            if channel < 0 or channel > CHANNEL_UM:
                failures.append(f"channel between slices {west} and {east} is {channel:.3f} um, not 0 to "
                                f"{CHANNEL_UM:.0f} um")

    # pin sides
    edge = EDGE_UM * dbu

    def side(box):
        if box is None:
            return "unplaced"
        if box[3] >= die[3] - edge:
            return "north"
        if box[1] <= die[1] + edge:
            return "south"
        if box[0] <= die[0] + edge:
            return "west"
        if box[2] >= die[2] - edge:
            return "east"
        return "inside"

    groups = [("ingress", "north", r"ingress(\d)_"), ("egress", "south", r"egress(\d)_")]
    for group, wanted, pattern in groups:
        spans = {}
        for name, shapes in sorted(ports.items()):
            found = re.match(pattern, name)
            if not found:
                continue
            index = int(found.group(1))
            for box in shapes:
                where = side(box)
                if where != wanted:
                    failures.append(f"port {name}: on the {where} side, not the {wanted}")
                    continue
                centre = (box[0] + box[2]) / 2
                low, high = spans.get(index, (centre, centre))
                spans[index] = (min(low, centre), max(high, centre))
        if sorted(spans) != list(range(SLICES)):
            failures.append(f"{group} ports found for {sorted(spans)}, not 0 to {SLICES - 1}")
            continue
        for index in range(SLICES):
            low, high = spans[index]
            print(f"{group}{index}: {wanted} edge, {um(low):.1f} to {um(high):.1f} um")
        for index in range(SLICES - 1):
            if spans[index][1] >= spans[index + 1][0]:
                failures.append(f"{group}{index} and {group}{index + 1} pins are not in port order west to east")
        if group == "egress" and sorted(slices) == list(range(SLICES)):
            for index in range(SLICES):
                box = slices[index]["box"]
                if spans[index][0] < box[0] or spans[index][1] > box[2]:
                    failures.append(f"egress{index} pins are not below slice {index}")

    ahb = {name: shapes for name, shapes in ports.items() if name.startswith("ahb_")}
    if not ahb:
        failures.append("no ahb_* ports")
    wrong = sorted(name for name, shapes in ahb.items() if any(side(box) != "west" for box in shapes))
    print(f"ahb: {len(ahb) - len(wrong)} of {len(ahb)} ports on the west edge")
    for name in wrong:
        failures.append(f"port {name}: on the {side(ahb[name][0])} side, not the west")

    # spare cells against the plan
    if plan:
        summary, problems = compare_with_plan(plan, spares)
        print(summary)
        failures.extend(problems)

    for text in failures:
        print(f"failure: {text}")
    print(f"top floorplan: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
