#!/usr/bin/env python3
"""Reads both levels' final layouts and SS extractions, the slice's SS view, the kit's SS Liberty and RC, spares.txt."""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts/flat_sta"))
from run import liberty

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SET_RC = FLOW_HOME / "platforms/asap7/setRC.tcl"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF)")
DRIVER = re.compile(r"^(BUF|INV|TIE)")
LENGTHS = list(range(0, 161, 5))

LAYOUT = r"""
suppress_msg 1212
foreach library {{{liberty}}} {{
  read_liberty $library
}}
read_db {database}

proc read_parasitics {{}} {{
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]
  read_spef {spef}
  sta::set_path_divider /
}}
read_parasitics

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc {sdc}
foreach clock [all_clocks] {{
  if {{![$clock is_virtual]}} {{
    set_propagated_clock $clock
  }}
}}
set_operating_conditions -analysis_type on_chip_variation

# the SDC's mean-arrival references leave reduced net models behind, so the extraction is read again
read_parasitics

set out [open {listing} w]
set block [ord::get_db_block]
set units [expr {{double([$block getDbUnitsPerMicron])}}]
proc microns {{box}} {{
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {{expr {{$value / $::units}}}}]
}}
puts $out "core [microns [$block getCoreArea]]"

proc kind {{pin}} {{
  if {{[$pin is_top_level_port]}} {{
    return "port - -"
  }}
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  return "[$master isBlock] [$master getName] [get_property $pin lib_pin_name]"
}}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {{
  set launch [sta::get_property $end startpoint_clock]
  set capture [$end target_clk]
  set launch [expr {{$launch eq "NULL" ? "-" : [get_name $launch]}}]
  set capture [expr {{$capture eq "NULL" ? "-" : [get_name $capture]}}]
  puts $out "end [$end slack] $launch $capture [kind [get_property $end startpoint]] [kind [$end pin]]"
}}

foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  puts $out "inst [$master getName] [$master isBlock] [microns [$inst getBBox]]"
}}

# two-pin nets, for the wire's resistance and capacitance per um of pin distance
foreach net [$block getNets] {{
  if {{[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]}} {{
    continue
  }}
  set terms [$net getITerms]
  if {{[llength $terms] != 2}} {{
    continue
  }}
  lassign [microns [[lindex $terms 0] getBBox]] ax0 ay0 ax1 ay1
  lassign [microns [[lindex $terms 1] getBBox]] bx0 by0 bx1 by1
  set distance [expr {{abs($ax0 + $ax1 - $bx0 - $bx1) / 2 + abs($ay0 + $ay1 - $by0 - $by1) / 2}}]
  if {{$distance >= 20}} {{
    puts $out "net [$net getName] $distance"
  }}
}}

foreach name {{{masters}}} {{
  set master [[ord::get_db] findMaster $name]
  puts $out "master $name [expr {{[$master getWidth] / $units}}] [expr {{[$master getHeight] / $units}}]"
}}
close $out
"""

DETOUR = r"""
suppress_msg 1212
foreach library {{{liberty}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design detour
read_spef {spef}

create_clock -name virtual -period 10000
set_case_analysis 1 [get_ports one]
set inputs [get_ports in_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_input_delay 0 -clock virtual $inputs
set_output_delay 0 -clock virtual [all_outputs]
set_load 1 [all_outputs]
set_load 2 [get_ports out_*_2]
set_load 12 [get_ports out_*_12]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

set out [open {listing} w]
foreach port [all_outputs] {{
  set path [find_timing_paths -path_delay max -to $port]
  puts $out "[get_name $port] [expr {{10000 - [get_property $path slack]}}]"
}}
close $out
"""


def run(command, log):
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"failed: {' '.join(map(str, command))}, see {log}")


def read_spares(path):
    plan = {"cells": []}
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key in ("tie", "cell", "flop"):
            plan["cells"].append((values[0], int(values[1])))
        elif key == "prefix":
            plan[key] = values[0]
        else:
            plan[key] = [float(value) for value in values]
    return plan


def read_layout(level, database, spef, sdc, extra_liberty, masters, work):
    listing = work / f"{level}.txt"
    script = work / f"{level}.tcl"
    files = liberty("SS", work) + extra_liberty
    script.write_text(LAYOUT.format(liberty=" ".join(map(str, files)), database=database.resolve(),
                                    spef=spef.resolve(), sdc=sdc, listing=listing, masters=" ".join(masters)))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script], work / f"{level}.log")
    layout = {"ends": [], "cells": [], "blocks": [], "nets": {}, "masters": {}}
    for line in listing.read_text().splitlines():
        key, *words = line.split()
        if key == "core":
            layout["core"] = [float(word) for word in words]
        elif key == "end":
            layout["ends"].append(words)
        elif key == "inst":
            box = [float(word) for word in words[2:6]]
            layout["blocks" if words[1] == "1" else "cells"].append((words[0], box))
        elif key == "net":
            layout["nets"][words[0]] = float(words[1])
        elif key == "master":
            layout["masters"][words[0]] = float(words[1]) * float(words[2])
    return layout


def register_slacks(layout):
    """Setup slack (ps) at register D pins whose worst path starts at a core_clk register of the level."""
    slacks = []
    for slack, launch, capture, *pins in layout["ends"]:
        start, end = pins[:3], pins[3:]
        if launch != "core_clk" or capture != "core_clk":
            continue
        if start[0] != "0" or not REGISTER.match(start[1]):
            continue
        if end[0] != "0" or not REGISTER.match(end[1]) or end[2] != "D":
            continue
        slacks.append(float(slack) * 1e12)
    return slacks


def quantile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def set_rc():
    layers = {}
    for line in SET_RC.read_text().splitlines():
        found = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return layers


def spef_wires(spef, names):
    """Wire capacitance (fF) and summed resistance (kohm) of the named nets."""
    wanted = {name.replace("\\", "") for name in names}
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 0.001, "KOHM": 1.0}
    units = {}
    index = {}
    wires = {}
    current = None
    in_map = in_res = False
    with open(spef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT"):
                units[words[0]] = float(words[1]) * scale[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                index[words[0]] = words[1]
            elif words[0] == "*D_NET":
                in_map = False
                name = index.get(words[1], words[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    wires[current] = [float(words[2]) * units["*C_UNIT"], 0.0]
            elif words[0] == "*RES":
                in_res = current is not None
            elif words[0] == "*END":
                in_res = False
                current = None
            elif in_res and len(words) == 4:
                wires[current][1] += float(words[3]) * units["*R_UNIT"]
    return wires


def wire_spef(net, source, target, length, resistance, capacitance):
    """A wire of one-um sections, each with its capacitance split between its ends."""
    lines = [f"*D_NET {net} {length * capacitance:.6f}", "*CONN", f"*I {source} O", f"*I {target} I", "*CAP"]
    nodes = [source] + [f"{net}:{step}" for step in range(1, length)] + [target]
    for number, node in enumerate(nodes, 1):
        share = 0.5 if number in (1, len(nodes)) else 1.0
        lines.append(f"{number} {node} {share * capacitance:.6f}")
    lines.append("*RES")
    for number in range(1, len(nodes)):
        lines.append(f"{number} {nodes[number - 1]} {nodes[number]} {resistance:.6f}")
    return lines + ["*END", ""]


def detour_delays(resistance, capacitance, work):
    """Arrival (ps) at the output of an x1 sink, with its x1 driver's net led through a spare at a distance.

    Each case is a NAND2x1 driver, a wire to the spare (NAND2x1 or BUFx4), a wire of the same length back and a
    NAND2x1 sink. The direct case joins driver and sink with no wire. The gate cases load one cell with 2 or 12 fF.
    """
    ports = ["one"]
    cells = []
    spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "detour"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS",
            "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    nand = "NAND2x1_ASAP7_75t_R {0} (.A({1}), .B(one), .Y({2}));"
    buffer = "BUFx4_ASAP7_75t_R {0} (.A({1}), .Y({2}));"

    ports += ["in_direct", "out_direct"]
    cells += [nand.format("driver_direct", "in_direct", "up_direct"),
              nand.format("sink_direct", "up_direct", "out_direct")]
    for kind, spare in (("gate", nand), ("buffer", buffer)):
        for length in LENGTHS:
            case = f"{kind}_{length}"
            ports += [f"in_{case}", f"out_{case}"]
            cells += [nand.format(f"driver_{case}", f"in_{case}", f"up_{case}"),
                      spare.format(f"spare_{case}", f"up_{case}", f"back_{case}"),
                      nand.format(f"sink_{case}", f"back_{case}", f"out_{case}")]
            if length:
                spef += wire_spef(f"up_{case}", f"driver_{case}:Y", f"spare_{case}:A", length, resistance,
                                  capacitance)
                spef += wire_spef(f"back_{case}", f"spare_{case}:Y", f"sink_{case}:A", length, resistance,
                                  capacitance)
    for cell, template in (("NAND2x1", nand), ("BUFx4", buffer)):
        for load in (2, 12):
            case = f"{cell}_{load}"
            ports += [f"in_{case}", f"out_{case}"]
            cells.append(template.format(f"gate_{case}", f"in_{case}", f"out_{case}"))

    wires = sorted({word for line in cells for word in re.findall(r"\b(?:up|back)_\w+", line)})
    netlist = [f"module detour ({', '.join(ports)});"]
    netlist += [f"  input {port};" for port in ports if not port.startswith("out_")]
    netlist += [f"  output {port};" for port in ports if port.startswith("out_")]
    netlist += [f"  wire {wire};" for wire in wires]
    netlist += [f"  {cell}" for cell in cells] + ["endmodule", ""]
    (work / "detour.v").write_text("\n".join(netlist))
    (work / "detour.spef").write_text("\n".join(spef))

    files = [path for path in liberty("SS", work) if "_RVT_" in path.name]
    script = work / "detour.tcl"
    script.write_text(DETOUR.format(liberty=" ".join(map(str, files)), netlist=work / "detour.v",
                                    spef=work / "detour.spef", listing=work / "detour.txt"))
    run(["sta", "-no_init", "-no_splash", "-exit", script], work / "detour.log")
    arrivals = {}
    for line in (work / "detour.txt").read_text().splitlines():
        port, value = line.split()
        arrivals[port.removeprefix("out_")] = float(value)
    return arrivals


def interpolate(lengths, delays, length):
    for step in range(1, len(lengths)):
        if length <= lengths[step]:
            share = (length - lengths[step - 1]) / (lengths[step] - lengths[step - 1])
            return delays[step - 1] + share * (delays[step] - delays[step - 1])
    return math.inf


def reach(lengths, delays, budget):
    """Longest distance whose added delay fits in the budget."""
    if budget < delays[0]:
        return 0.0
    for step in range(1, len(lengths)):
        if delays[step] > budget:
            share = (budget - delays[step - 1]) / (delays[step] - delays[step - 1])
            return lengths[step - 1] + share * (lengths[step] - lengths[step - 1])
    return math.inf


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def clear_of(point, boxes, margin):
    """The point, moved to the nearest edge of any macro's keep-out that holds it."""
    x, y = point
    for box in boxes:
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        if inside((x, y), grown):
            x, y = min(((grown[0], y), (grown[2], y), (x, grown[1]), (x, grown[3])),
                       key=lambda edge: abs(edge[0] - x) + abs(edge[1] - y))
    return x, y


def groups(plan, layout, cells):
    """Group points as the spare stage sets them, and a group's cell area and extent.

    The region is cut into tiles of about the pitch. A tile whose own standard cells cover at least the plan's
    min_cell_area keeps a group at the centroid of those cells, moved out of the macros' keep-out. The extent is the
    side of a square that holds the group's cells in the free share of the region.
    """
    x0, y0, x1, y1 = plan.get("region", layout["core"])
    columns = max(1, round((x1 - x0) / plan["pitch"][0]))
    rows = max(1, round((y1 - y0) / plan["pitch"][1]))
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    tiles = {}
    for _, box in cells:
        x, y = centre(box)
        if not (x0 <= x < x1 and y0 <= y < y1):
            continue
        total = tiles.setdefault((int((x - x0) / width), int((y - y0) / height)), [0.0, 0.0, 0.0])
        total[0] += area(box)
        total[1] += area(box) * x
        total[2] += area(box) * y
    minimum = plan.get("min_cell_area", [0.0])[0]
    blocks = [box for _, box in layout["blocks"]]
    points = [clear_of((total[1] / total[0], total[2] / total[0]), blocks, plan["keepout"][0])
              for _, total in sorted(tiles.items()) if total[0] >= minimum]
    region = (x0, y0, x1, y1)
    free = area(region) - sum(area(box) for _, box in layout["blocks"] if inside(centre(box), region))
    used = sum(total[0] for total in tiles.values())
    group = sum(count * layout["masters"][master] for master, count in plan["cells"])
    return points, (width, height), group, math.sqrt(group / (1 - used / free))


def distances(cells, points):
    found = []
    for master, box in cells:
        x, y = centre(box)
        found.append((min(abs(x - px) + abs(y - py) for px, py in points), master, x, y))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-odb", type=Path,
                        default=ROOT / "build/flow/wfq_slice/results/asap7/wfq_slice/patch/6_final.odb")
    parser.add_argument("--slice-spef", type=Path, default=ROOT / "build/signoff/wfq_slice_eco/parasitics/SS.spef")
    parser.add_argument("--top-odb", type=Path,
                        default=ROOT / "build/flow/wfq_top/results/asap7/wfq_top/patch/6_final.odb")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/signoff/wfq_top_eco/parasitics/SS.spef")
    parser.add_argument("--slice-view", type=Path, default=ROOT / "build/flow/wfq_top/slice_patch/wfq_slice_SS.lib")
    parser.add_argument("--out", type=Path, default=ROOT / "build/spare_pitch")
    args = parser.parse_args()
    for path in (args.slice_odb, args.slice_spef, args.top_odb, args.top_spef, args.slice_view):
        if not path.exists():
            sys.exit(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    plans = {level: read_spares(ROOT / f"flow/wfq_{level}/spares.txt") for level in ("slice", "top")}
    masters = sorted({master for plan in plans.values() for master, _ in plan["cells"]})
    spefs = {"slice": args.slice_spef, "top": args.top_spef}
    layouts = {
        "slice": read_layout("slice", args.slice_odb, args.slice_spef, ROOT / "flow/wfq_slice/wfq_slice.sdc", [],
                             masters, args.out),
        "top": read_layout("top", args.top_odb, args.top_spef, ROOT / "flow/wfq_top/wfq_top.sdc",
                           [args.slice_view], masters, args.out),
    }

    # wire and gates
    layers = set_rc()
    resistance = statistics.mean(layers[name][0] for name in ("M2", "M3", "M4"))
    capacitance = statistics.mean(layers[name][1] for name in ("M2", "M3", "M4"))
    print("RC table per um (kohm, fF): " + ", ".join(f"{name} {layers[name][0]:.4f} {layers[name][1]:.4f}"
                                                      for name in ("M2", "M3", "M4"))
          + f", mean {resistance:.4f} {capacitance:.4f}")
    for level, layout in layouts.items():
        wires = spef_wires(spefs[level], layout["nets"])
        per_um = [(wires[name.replace("\\", "")], distance) for name, distance in layout["nets"].items()]
        print(f"{level} extraction, {len(per_um)} two-pin nets of 20 um or more, median per um of pin distance: "
              f"{statistics.median(wire[1] / distance for wire, distance in per_um):.4f} kohm, "
              f"{statistics.median(wire[0] / distance for wire, distance in per_um):.4f} fF")
    arrivals = detour_delays(resistance, capacitance, args.out)
    slopes = {cell: (arrivals[f"{cell}_12"] - arrivals[f"{cell}_2"]) / 10 for cell in ("NAND2x1", "BUFx4")}
    print("delay slope at SS from 2 to 12 fF, derated: " + ", ".join(f"{cell} {slope:.2f} ps/fF"
                                                                    for cell, slope in slopes.items()))
    added = {kind: [arrivals[f"{kind}_{length}"] - arrivals["direct"] for length in LENGTHS]
             for kind in ("gate", "buffer")}
    quadratic = resistance * capacitance
    linear = statistics.mean((delay - added["gate"][0] - quadratic * length ** 2) / length
                             for length, delay in zip(LENGTHS[1:], added["gate"][1:]))
    print(f"added delay ~ {added['gate'][0]:.1f} ps + {linear:.2f} ps/um x d + {quadratic:.4f} ps/um2 x d^2")
    print("\n  d (um)  spare NAND2x1 (ps)  spare BUFx4 (ps)")
    for length, gate, buffer in zip(LENGTHS, added["gate"], added["buffer"]):
        if length % 10 == 0:
            print(f"{length:8d} {gate:19.1f} {buffer:17.1f}")

    # slack and reach
    print("\nlevel  endpoints  worst  lower quartile  median  reach at quartile  reach at median  (ps, um)")
    slacks = {level: register_slacks(layout) for level, layout in layouts.items()}
    for level, values in slacks.items():
        lower, middle = quantile(values, 0.25), quantile(values, 0.5)
        print(f"{level:6} {len(values):9d} {min(values):6.1f} {lower:15.1f} {middle:7.1f} "
              f"{reach(LENGTHS, added['gate'], lower):18.1f} {reach(LENGTHS, added['gate'], middle):16.1f}")

    # groups
    for level, layout in layouts.items():
        plan = plans[level]
        cells = [(master, box) for master, box in layout["cells"] if not PHYSICAL.match(master)]
        points, tile, group_area, extent = groups(plan, layout, cells)
        region = plan.get("region", layout["core"])
        covered = [(master, box) for master, box in cells if inside(centre(box), region)]
        found = distances(covered, points)
        logic = [row for row in found if not DRIVER.match(row[1])]
        limit = reach(LENGTHS, added["gate"], quantile(slacks[level], 0.25))
        bound = sum(tile) / 2 + extent
        size = sum(count for _, count in plan["cells"])
        print(f"\n{level}: tiles of {tile[0]:.3f} x {tile[1]:.3f} um, {len(points)} groups of {size} cells "
              f"({len(points) * size}), group area {group_area:.2f} um2, extent {extent:.1f} um")
        print(f"{level}: {len(covered)} cells in the region, farthest {found[-1][0]:.1f} um from a group point "
              f"({found[-1][1]} at {found[-1][2]:.1f}, {found[-1][3]:.1f}), farthest other than a buffer, "
              f"inverter or tie {logic[-1][0]:.1f} um ({logic[-1][1]} at {logic[-1][2]:.1f}, {logic[-1][3]:.1f}), "
              f"{sum(row[0] + extent > limit for row in found)} beyond the reach of {limit:.1f} um")
        for label, distance in (("full grid", bound), ("farthest cell", found[-1][0] + extent),
                                ("farthest logic", logic[-1][0] + extent)):
            cost = interpolate(LENGTHS, added["gate"], distance)
            share = sum(slack >= cost for slack in slacks[level]) / len(slacks[level])
            print(f"{level}: {label} with extent {distance:.1f} um adds {cost:.1f} ps, "
                  f"which {100 * share:.1f}% of register endpoints have")
        outside = [(master, box) for master, box in cells if not inside(centre(box), region)]
        if outside:
            far = distances(outside, points)
            logic = [row for row in far if not DRIVER.match(row[1])]
            print(f"{level}: {len(outside)} cells outside the region, farthest {far[-1][0]:.1f} um "
                  f"({far[-1][1]} at {far[-1][2]:.1f}, {far[-1][3]:.1f}), {len(logic)} other than a buffer, "
                  f"inverter or tie, farthest {logic[-1][0]:.1f} um ({logic[-1][1]} at {logic[-1][2]:.1f}, "
                  f"{logic[-1][3]:.1f})")
        print(f"{level}: points " + " ".join(f"{x:.2f},{y:.2f}" for x, y in points))
    return 0


if __name__ == "__main__":
    sys.exit(main())
