#!/usr/bin/env python3
"""Tabulate the spare cells of a final layout against its level's spare plan."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
set prefix {{{prefix}}}
set out [open {listing} w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "design [$block getName]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [$master isBlock] [$box xMin] [$box yMin]\
 [$box xMax] [$box yMax] [$master getWidth] [$master getHeight]"
  if {{[string first $prefix [$inst getName]] != 0}} {{ continue }}
  foreach iterm [$inst getITerms] {{
    set mterm [$iterm getMTerm]
    if {{[$mterm getSigType] in {{POWER GROUND}}}} {{ continue }}
    set net [$iterm getNet]
    puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [expr {{$net eq "NULL" ? "-" : [$net getName]}}]"
  }}
}}
close $out
"""

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
GATES = {"TIELO": "tie low", "TIEHI": "tie high", "INV": "inverter", "BUF": "buffer", "SDFH": "scan flop",
         "SDFL": "scan flop, falling edge", "ICG": "clock gate", "NAND": "NAND", "NOR": "NOR", "AND": "AND",
         "OR": "OR", "XOR": "XOR", "XNOR": "XNOR", "AO": "AND-OR", "OA": "OR-AND", "AOI": "AND-OR-invert",
         "OAI": "OR-AND-invert"}


def read_plan(path):
    plan = {"prefix": None, "pitch": None, "keepout": None, "region": None, "min_cell_area": None,
            "groups": None, "members": []}
    if not Path(path).is_file():
        sys.exit(f"failure: no spare plan {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "prefix" and len(values) == 1:
                plan["prefix"] = values[0]
            elif key == "pitch" and len(values) == 2:
                plan["pitch"] = [float(value) for value in values]
            elif key == "region" and len(values) == 4:
                plan["region"] = [float(value) for value in values]
            elif key in ("keepout", "min_cell_area") and len(values) == 1:
                plan[key] = float(values[0])
            elif key == "groups" and len(values) == 1:
                plan["groups"] = int(values[0])
            elif key in ("tie", "cell", "flop") and len(values) == 2:
                plan["members"].append((key, values[0], int(values[1])))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"failure: {path} line {number} cannot be read: {line.strip()}")
    if not plan["prefix"] or not plan["members"]:
        sys.exit(f"failure: {path} gives no prefix or no cells")
    return plan


def short_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master).lower()


def planned_counts(plan):
    counts = Counter()
    for kind, master, count in plan["members"]:
        counts[master] += count
    return counts


def planned_flops(plan):
    return sum(count for kind, master, count in plan["members"] if kind == "flop" and master.startswith("SDF"))


def compare_with_plan(plan, masters):
    """A line with the spare cells and flops against the plan, and failures for masters missing or extra."""
    flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
    if plan["groups"] is None:
        return (f"spares: {sum(masters.values())} cells, {flops} spare flops, the plan gives no group count",
                ["the spare plan gives no group count"])
    planned = Counter({master: plan["groups"] * count for master, count in planned_counts(plan).items()})
    summary = (f"spares: {sum(masters.values())} cells of {sum(planned.values())} planned, {flops} spare flops of "
               f"{plan['groups'] * planned_flops(plan)} planned")
    failures = []
    for master in sorted(set(planned) | set(masters)):
        found, wanted = masters[master], planned[master]
        if found < wanted:
            failures.append(f"{wanted - found} spare {master} missing, {found} of {wanted} placed")
        elif found > wanted:
            failures.append(f"{found - wanted} spare {master} extra, {found} placed against {wanted} planned")
    return summary, failures


def function(master):
    found = re.match(r"^([A-Z]+?)(I?)(\d*)x", master)
    if not found:
        return master
    letters = found.group(1) + found.group(2)
    digits = found.group(3)
    name = GATES.get(letters)
    if name is None:
        return master
    if not digits:
        return name
    if letters in ("AO", "OA", "AOI", "OAI"):
        return f"{name} {'-'.join(digits)}"
    return f"{digits}-input {name}"


def dump(database, prefix):
    if not Path(database).is_file():
        sys.exit(f"failure: no database {database}")
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        listing = Path(scratch) / "cells.txt"
        script.write_text(DUMP.format(database=Path(database).resolve(), listing=listing, prefix=prefix))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            sys.exit(f"failure: openroad could not read {database}\n{result.stdout}{result.stderr}")
        return listing.read_text().splitlines()


def synthesised_cells(args, design):
    if args.synth_cells is not None:
        return args.synth_cells
    if not Path(args.synth_netlist).is_file():
        sys.exit(f"failure: no synthesised netlist {args.synth_netlist}")
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from audit_cells import verilog_masters
    try:
        masters = verilog_masters(args.synth_netlist, design)
    except KeyError:
        sys.exit(f"failure: no module {design} in {args.synth_netlist}")
    count = sum(number for master, number in masters.items() if KIT_CELL.search(master))
    if not count:
        sys.exit(f"failure: no standard cell in {args.synth_netlist}")
    return count


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def nearest_groups(cells, groups):
    """For each cell, the complete group whose farthest member is nearest (Manhattan, centre to centre)."""
    # The farthest member of a group from a point follows from the extremes of x + y and x - y over the group.
    bounds = []
    for name, points in groups.items():
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        bounds.append((name, min(sums), max(sums), min(differences), max(differences)))
    reach = []
    for cell, x, y in cells:
        total, difference = x + y, x - y
        best, best_group = None, None
        for name, low_sum, high_sum, low_difference, high_difference in bounds:
            farthest = max(total - low_sum, high_sum - total, difference - low_difference,
                           high_difference - difference)
            if best is None or farthest < best:
                best, best_group = farthest, name
        reach.append((best, cell, best_group))
    return reach


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final OpenROAD database of the level")
    parser.add_argument("plan", help="the level's spare plan (spares.txt)")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText table to write")
    synthesis = parser.add_mutually_exclusive_group(required=True)
    synthesis.add_argument("--synth-cells", type=int, help="number of synthesised standard cells of the level")
    synthesis.add_argument("--synth-netlist", help="synthesised netlist whose standard cells are counted")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    prefix = plan["prefix"]
    failures = []

    # instances and spare pins
    dbu = None
    design = None
    cells = []
    spares = {}
    logic_area = 0
    pins = defaultdict(list)
    for number, line in enumerate(dump(args.database, prefix), 1):
        words = line.split()
        if words[0] == "dbu" and len(words) == 2:
            dbu = int(words[1])
        elif words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "inst" and len(words) == 11:
            name, master, kind, is_block = words[1:5]
            x1, y1, x2, y2, width, height = (int(value) for value in words[5:11])
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if is_block == "1" or PHYSICAL.match(master) or kind in PHYSICAL_TYPES:
                continue
            logic_area += width * height
            if name.startswith(prefix):
                spares[name] = {"master": master, "area": width * height, "centre": centre}
            else:
                cells.append((name, *centre))
        elif words[0] == "pin" and len(words) == 5:
            pins[words[1]].append(words[2:5])
        else:
            sys.exit(f"failure: line {number} of the database listing cannot be read: {line}")
    if dbu is None or design is None or not cells:
        sys.exit(f"failure: no standard cell read from {args.database}")
    synthesised = synthesised_cells(args, design)

    # spares by group and member
    planned = planned_counts(plan)
    kinds = {master: kind for kind, master, count in plan["members"]}
    shorts = {short_name(master): master for master in planned}
    pattern = re.compile(rf"^{re.escape(prefix)}g(\d+)_([a-z0-9]+)_(\d+)$")
    groups = defaultdict(dict)
    for name, spare in sorted(spares.items()):
        found = pattern.match(name)
        if not found:
            failures.append(f"{name} ({spare['master']}) is not named {prefix}gGG_CELL_K")
            continue
        group, short, index = int(found.group(1)), found.group(2), int(found.group(3))
        if spare["master"] not in planned:
            failures.append(f"{name} ({spare['master']}) is of a master that the plan does not list")
            continue
        if shorts.get(short) != spare["master"]:
            failures.append(f"{name} ({spare['master']}) is named for another master")
            continue
        if index >= planned[spare["master"]]:
            failures.append(f"{name} ({spare['master']}) is beyond the plan's {planned[spare['master']]} a group")
            continue
        groups[group][(spare["master"], index)] = name

    # members and ties of each group
    complete = {}
    for group, members in sorted(groups.items()):
        label = f"{prefix}g{group:02d}"
        absent = [f"{short_name(master)}_{index}" for master, count in planned.items() for index in range(count)
                  if (master, index) not in members]
        if absent:
            failures.append(f"group {label} is incomplete, without {' '.join(absent)}")
        else:
            complete[label] = [spares[name]["centre"] for name in members.values()]
        drivers = defaultdict(list)
        for (master, index), name in sorted(members.items()):
            for pin, direction, net in pins[name]:
                if kinds[master] == "tie":
                    if direction == "OUTPUT" and net != "-":
                        drivers[net].append(name)
                    continue
                if direction != "INPUT":
                    continue
                wanted = f"{label}_tie{1 if kinds[master] == 'flop' else 0}"
                if net != wanted:
                    failures.append(f"{name}/{pin} is on {'no net' if net == '-' else net}, not on {wanted}")
        for tie in (f"{label}_tie0", f"{label}_tie1"):
            if len(drivers[tie]) != 1:
                failures.append(f"{tie} is driven by {len(drivers[tie])} tie cells of its group, not one")
        for net in sorted(set(drivers) - {f"{label}_tie0", f"{label}_tie1"}):
            failures.append(f"tie cell {drivers[net][0]} drives {net}, not a tie net of {label}")

    # totals against the plan
    group_size = sum(planned.values())
    total = len(spares)
    if plan["groups"] is None:
        failures.append("the spare plan gives no group count")
    else:
        expected = plan["groups"] * group_size
        if total != expected:
            difference = f"{expected - total} missing" if total < expected else f"{total - expected} extra"
            failures.append(f"spare cells: {total} placed against {plan['groups']} groups of {group_size} planned "
                            f"({difference})")
        empty = [number for number in range(plan["groups"]) if number not in groups]
        if empty:
            failures.append(f"{len(empty)} planned groups hold no spare cell, first {prefix}g{empty[0]:02d}")
        beyond = sorted(number for number in groups if number >= plan["groups"])
        if beyond:
            failures.append(f"{len(beyond)} groups beyond the plan's {plan['groups']}, first {prefix}g{beyond[0]:02d}")

    # table by function
    def um2(area):
        return area / dbu / dbu

    by_master = Counter(spare["master"] for spare in spares.values())
    area_by_master = Counter()
    for spare in spares.values():
        area_by_master[spare["master"]] += spare["area"]
    order = [master for kind, master, count in plan["members"]]
    order += sorted(set(by_master) - set(order))
    rows = [[function(master), f"``{master}``", f"{by_master[master]:,}", f"{um2(area_by_master[master]):.2f}"]
            for master in dict.fromkeys(order)]
    spare_area = sum(area_by_master.values())
    rows.append(["Total", "", f"{total:,}", f"{um2(spare_area):.2f}"])
    title = f"Spare cells of {design}"
    lines = [title, "=" * len(title), ""]
    lines += table(rows, ["Function", "Master", "Cells", "Area (um2)"])

    # figures
    flops = sum(1 for spare in spares.values() if spare["master"].startswith("SDF"))
    if plan["groups"] is None:
        planned_groups = planned_spare_flops = "no count"
    else:
        planned_groups, planned_spare_flops = plan["groups"], plan["groups"] * planned_flops(plan)
    figures = [
        ["Complete groups", f"{len(complete)} of {planned_groups} planned, {group_size} cells each"],
        ["Spare cells", f"{total:,}, {100.0 * total / synthesised:.2f}% of {synthesised:,} synthesised cells"],
        ["Spare cell area", f"{um2(spare_area):.2f} um2, {100.0 * spare_area / logic_area:.2f}% of the "
                            f"layout's {um2(logic_area):,.1f} um2 of logic cells"],
        ["Spare scan flops", f"{flops} of {planned_spare_flops} planned"],
    ]
    if complete:
        reach = nearest_groups(cells, complete)
        region = plan["region"]
        if region:
            x1, y1, x2, y2 = (value * dbu for value in region)
            inside = {name for name, x, y in cells if x1 <= x <= x2 and y1 <= y <= y2}
            parts = [("inside the spare region", [entry for entry in reach if entry[1] in inside]),
                     ("outside the spare region", [entry for entry in reach if entry[1] not in inside])]
        else:
            parts = [("every cell", reach)]
        for label, entries in parts:
            if not entries:
                figures.append([f"Farthest member of the nearest group, {label}", "no cell"])
                continue
            distance, cell, group = max(entries)
            middle = percentile([entry[0] for entry in entries], 0.99)
            figures.append([f"Farthest member of the nearest group, {label} ({len(entries):,} cells)",
                            f"{distance / dbu:.1f} um from ``{cell}`` to {group}, 99th percentile "
                            f"{middle / dbu:.1f} um"])
    else:
        figures.append(["Farthest member of the nearest group", "no complete group"])
    lines += [""] + table(figures, ["Figure", "Value"])
    lines += ["", "The nearest group of a cell is the complete group whose farthest member is nearest to it, "
              "measured centre to centre in Manhattan distance. Macros and fill, decap and tap cells are not "
              "measured."]

    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    for line in failures:
        print(f"failure: {line}")
    print(f"spare table: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
