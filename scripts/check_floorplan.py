#!/usr/bin/env python3
"""Hold a placed slice and its flow settings to the floorplan and scan targets."""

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
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {{
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach blockage [$block getBlockages] {{
  set box [$blockage getBBox]
  puts $out "blockage [$blockage isSoft] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$master isBlock] [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net eq "NULL"}} {{ continue }}
    set type [[$iterm getMTerm] getSigType]
    if {{$type eq "POWER" || $type eq "GROUND"}} {{ continue }}
    set name [[$iterm getMTerm] getName]
    set line "pin [$inst getName] $name [$net getName] [$iterm getIoType]"
    if {{[$master isBlock]}} {{
      set pin_box [$iterm getBBox]
      append line " [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]"
    }}
    puts $out $line
  }}
}}
foreach bterm [$block getBTerms] {{
  set net [$bterm getNet]
  set net_name [expr {{$net eq "NULL" ? "-" : [$net getName]}}]
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts $out "port [$bterm getName] [$bterm getSigType] [$bterm getIoType] $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
  if {{![llength [$bterm getBPins]]}} {{
    puts $out "port [$bterm getName] [$bterm getSigType] [$bterm getIoType] $net_name - 0 0 0 0"
  }}
}}
foreach net [$block getNets] {{
  foreach swire [$net getSWires] {{
    foreach wire [$swire getWires] {{
      if {{[$wire isVia]}} {{ continue }}
      puts $out "supply [$net getName] [[$wire getTechLayer] getName]"
    }}
  }}
  set wire [$net getWire]
  if {{$wire ne "NULL"}} {{
    puts $out "routed [$net getName]"
  }}
}}
# cells that the placer added join the supplies by the stored rules, which the flow applies at its final step
global_connect
foreach inst [$block getInsts] {{
  foreach iterm [$inst getITerms] {{
    set type [[$iterm getMTerm] getSigType]
    if {{$type ne "POWER" && $type ne "GROUND"}} {{ continue }}
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$net getSigType] ne $type}} {{
      puts $out "unpowered [$inst getName] [[$iterm getMTerm] getName]"
    }}
  }}
}}

# Cells that the placer has not yet legalised sit off the rails and would read as unconnected, so the grid is
# judged with the fixed instances alone (macros and taps).
# spare cells and their tie nets are dont_touch, which would stop their removal
foreach net [$block getNets] {{
  $net setDoNotTouch 0
}}
foreach inst [$block getInsts] {{
  if {{[$inst getPlacementStatus] ni {{FIRM LOCKED COVER}}}} {{
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }}
}}
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} {{ continue }}
  set connected [expr {{![catch {{check_power_grid -net [$net getName]}}]}}]
  puts $out "grid [$net getName] $connected"
}}
close $out
"""

KIT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NORTH_PORTS = re.compile(r"^(ingress_|cfg_|stat_|clk$|rst_n$|scan_|test_mode$)")
SOUTH_PORTS = re.compile(r"^egress_")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def dump(database):
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        listing = Path(scratch) / "layout.txt"
        script.write_text(DUMP.format(database=Path(database).resolve(), listing=listing))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            sys.exit(f"{database}: openroad could not read the database\n{result.stdout}{result.stderr}")
        return [line.split() for line in listing.read_text().splitlines()]


class Layout:
    def __init__(self, lines):
        self.rows = []
        self.blockages = []
        self.insts = {}
        self.pins = defaultdict(dict)
        self.macro_pins = defaultdict(list)
        self.nets = defaultdict(list)
        self.ports = defaultdict(list)
        self.supply_layers = set()
        self.routed = 0
        self.unpowered = []
        self.grid = {}
        for words in lines:
            kind = words[0]
            if kind == "dbu":
                self.dbu = int(words[1])
            elif kind == "die":
                self.die = [int(value) for value in words[1:5]]
            elif kind == "core":
                self.core = [int(value) for value in words[1:5]]
            elif kind == "row":
                self.rows.append([int(value) for value in words[1:5]])
            elif kind == "blockage":
                self.blockages.append((words[1] == "1", [int(value) for value in words[2:6]]))
            elif kind == "inst":
                name, master, is_block, orient, status = words[1:6]
                box = [int(value) for value in words[6:10]]
                self.insts[name] = {"master": master, "block": is_block == "1", "orient": orient,
                                    "status": status, "box": box,
                                    "area": int(words[10]) * int(words[11])}
            elif kind == "pin":
                inst, pin, net, direction = words[1:5]
                self.pins[inst][pin] = net
                self.nets[net].append((inst, pin, direction))
                if len(words) > 5:
                    self.macro_pins[inst].append([int(value) for value in words[5:9]])
            elif kind == "port":
                name, signal, direction, net, layer = words[1:6]
                box = [int(value) for value in words[6:10]]
                self.ports[name].append({"signal": signal, "direction": direction, "net": net,
                                         "layer": layer, "box": box})
            elif kind == "supply":
                self.supply_layers.add(words[2])
            elif kind == "routed":
                self.routed += 1
            elif kind == "unpowered":
                self.unpowered.append(f"{words[1]}/{words[2]}")
            elif kind == "grid":
                self.grid[words[1]] = words[2] == "1"

    def um(self, value):
        return value / self.dbu


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilisation(layout, settings, failures, tolerance):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst["area"] for inst in layout.insts.values()
               if not re.match(r"^(FILLER|DECAP)", inst["master"]))
    utilisation = 100.0 * used / core_area
    target = float(settings.get("SLICE_UTILIZATION", 54))
    print(f"utilisation: {utilisation:.1f}% of the core (target {target:.0f}%)")
    if abs(utilisation - target) > tolerance:
        failures.append(f"utilisation {utilisation:.1f}% is more than {tolerance:.0f} points from {target:.0f}%")


def check_macros(layout, settings, failures):
    die_middle = (layout.die[0] + layout.die[2]) / 2
    halo = round(float(settings.get("MACRO_ROWS_HALO_X", 0)) * layout.dbu)
    hold_halo = round(float(settings.get("HOLD_BUFFER_HALO", 0)) * layout.dbu)
    macros = {name: inst for name, inst in layout.insts.items() if inst["block"]}
    if not macros:
        failures.append("no macro in the layout")
    for name, inst in sorted(macros.items()):
        box = inst["box"]
        centre = (box[0] + box[2]) / 2
        side = "west" if centre < die_middle else "east"
        expected = "MY" if side == "west" else "R0"
        pins = layout.macro_pins[name]
        if not pins:
            failures.append(f"{name}: no connected signal pin")
            continue
        pin_centre = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
        facing = "east" if pin_centre > centre else "west"
        channel = "east" if side == "west" else "west"
        print(f"macro {name}: {inst['master']} {side} column, {inst['orient']}, pins face {facing}, {inst['status']}")
        if inst["orient"] != expected:
            failures.append(f"{name}: {side} column macro is {inst['orient']}, not {expected}")
        if facing != channel:
            failures.append(f"{name}: pins face {facing}, away from the channel")
        if inst["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{name}: placement status {inst['status']}, not fixed")
        if not (layout.core[0] <= box[0] and box[2] <= layout.core[2]
                and layout.core[1] <= box[1] and box[3] <= layout.core[3]):
            failures.append(f"{name}: outside the core")

        keep_out = [box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1]
        if halo <= 0 or any(overlap(row, keep_out) for row in layout.rows):
            failures.append(f"{name}: a row enters its {layout.um(halo):.2f} um keep-out")
        edge = box[2] if channel == "east" else box[0] - hold_halo
        strip = [edge + 1, box[1] + 1, edge + hold_halo - 1, box[3] - 1]
        soft = [blockage for is_soft, blockage in layout.blockages if is_soft and overlap(blockage, strip)]
        if hold_halo <= 0 or not soft:
            failures.append(f"{name}: no soft blockage for hold buffers along its pin edge")
        for other, other_inst in macros.items():
            if other < name and overlap(box, other_inst["box"]):
                failures.append(f"{name}: overlaps {other}")


def bus_order(names):
    def index(name):
        found = re.search(r"\[(\d+)\]$", name)
        return int(found.group(1)) if found else -1
    return sorted(names, key=index)


def check_pins(layout, settings, failures):
    die = layout.die
    height = die[3] - die[1]
    top_layer = settings.get("MAX_ROUTING_LAYER", "M6")
    limit = KIT_LAYERS.index(top_layer)
    centres = {}
    for name, shapes in layout.ports.items():
        signal = shapes[0]["signal"]
        for shape in shapes:
            if shape["layer"] == "-":
                failures.append(f"port {name}: not placed")
                continue
            if shape["layer"] in KIT_LAYERS and KIT_LAYERS.index(shape["layer"]) > limit:
                failures.append(f"port {name}: on {shape['layer']}, above {top_layer}")
        if signal in ("POWER", "GROUND"):
            layers = {shape["layer"] for shape in shapes}
            print(f"supply pin {name}: {' '.join(sorted(layers))}")
            if layers != {top_layer}:
                failures.append(f"supply pin {name}: on {' '.join(sorted(layers))}, not {top_layer}")
            continue
        box = shapes[0]["box"]
        if shapes[0]["layer"] == "-":
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        centres[name] = x
        edge = "north" if y > die[1] + 0.9 * height else "south" if y < die[1] + 0.1 * height else "side"
        wanted = "north" if NORTH_PORTS.match(name) else "south" if SOUTH_PORTS.match(name) else None
        if wanted is None:
            failures.append(f"port {name}: no side assigned")
        elif edge != wanted:
            failures.append(f"port {name}: on the {edge} side, not the {wanted}")

    for bus in ("ingress_desc", "egress_desc", "cfg_addr", "cfg_wdata", "cfg_rdata", "scan_in", "scan_out"):
        members = bus_order([name for name in centres if name.startswith(bus + "[")])
        positions = [centres[name] for name in members]
        if members and positions != sorted(positions):
            failures.append(f"bus {bus}: bits are not in order west to east")
        elif members:
            print(f"bus {bus}: {len(members)} bits in order, {layout.um(min(positions)):.1f} to "
                  f"{layout.um(max(positions)):.1f} um")
    if "clk" in centres:
        middle = (die[0] + die[2]) / 2
        offset = layout.um(abs(centres["clk"] - middle))
        print(f"clk: {offset:.1f} um from the middle of the north edge")
        if offset > 5.0:
            failures.append(f"clk: {offset:.1f} um from the middle of the north edge")


def clock_root(layout, net, depth=0):
    if depth > 64:
        return net
    if any(shape["net"] == net and shape["direction"] == "INPUT" for shapes in layout.ports.values()
           for shape in shapes):
        return net
    for inst, pin, direction in layout.nets[net]:
        if direction != "OUTPUT":
            continue
        master = layout.insts[inst]["master"]
        if master.startswith("ICG"):
            return clock_root(layout, layout.pins[inst].get("CLK", ""), depth + 1)
        if re.match(r"^(BUF|INV|CKINV|HB)", master):
            return clock_root(layout, layout.pins[inst].get("A", ""), depth + 1)
        return f"{inst}/{pin}"
    return net


def check_scan(layout, settings, failures, first_stage, spare_prefix):
    count = int(settings.get("SCAN_CHAINS", 4))
    flops = {name for name, inst in layout.insts.items() if re.match(r"^SDF[HL]x", inst["master"])}
    spares = {name for name in flops if spare_prefix and name.startswith(spare_prefix)}
    flops -= spares
    plain = sorted(name for name, inst in layout.insts.items()
                   if re.match(r"^DFF", inst["master"]) and inst["master"] != "DFFASRHQNx1_ASAP7_75t_R")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    port_net = {name: shapes[0]["net"] for name, shapes in layout.ports.items()}
    out_ports = {port_net.get(f"scan_out[{index}]"): index for index in range(count)}
    seen = set()

    def reach(net):
        # the nets that a net feeds through buffers the flow added
        found = [net]
        for name in found:
            for inst, pin, direction in layout.nets[name]:
                if direction == "INPUT" and re.match(r"^BUF", layout.insts[inst]["master"]):
                    output = layout.pins[inst].get("Y")
                    if output and output not in found:
                        found.append(output)
        return found

    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        if net in (None, "-"):
            failures.append(f"chain {index}: scan_in[{index}] has no net")
            continue
        chain = []
        ends = None
        while True:
            nets = reach(net)
            loads = [inst for name in nets for inst, pin, direction in layout.nets[name]
                     if pin == "SI" and inst in flops]
            ends = next((out_ports[name] for name in nets if name in out_ports), None)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in seen:
                failures.append(f"chain {index}: loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = layout.pins[flop].get("QN", "")
        roots = {clock_root(layout, layout.pins[flop].get("CLK", "")) for flop in chain}
        last = chain[-1] if chain else "-"
        print(f"chain {index}: {len(chain)} flops, clock {' '.join(sorted(roots))}, ends on {last}")
        if not chain:
            failures.append(f"chain {index}: empty")
            continue
        if ends != index:
            failures.append(f"chain {index}: does not reach scan_out[{index}]")
        if len(roots) != 1:
            failures.append(f"chain {index}: mixes clocks {' '.join(sorted(roots))}")
        if re.search(first_stage, last):
            failures.append(f"chain {index}: ends on a synchronizer's first stage {last}")
    missing = flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    print(f"scan: {len(seen)} of {len(flops)} scan flops on chains" +
          (f", {len(spares)} spare flops apart" if spare_prefix else ""))


def check_spares(layout, plan, failures):
    masters = Counter(inst["master"] for name, inst in layout.insts.items() if name.startswith(plan["prefix"]))
    summary, problems = compare_with_plan(plan, masters)
    print(summary)
    failures.extend(problems)


def check_layers(layout, settings, failures):
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    print(f"routing layers: {settings.get('MIN_ROUTING_LAYER', '?')} to {top_layer or '?'}, "
          f"supply on {' '.join(sorted(layout.supply_layers)) or 'nothing'}")
    if top_layer != "M6":
        failures.append(f"MAX_ROUTING_LAYER is {top_layer or 'unset'}, not M6")
        return
    limit = KIT_LAYERS.index(top_layer)
    for layer in sorted(layout.supply_layers):
        if KIT_LAYERS.index(layer) > limit:
            failures.append(f"supply wires on {layer}, above {top_layer}")
    if not layout.supply_layers:
        failures.append("no power grid")


def check_supply(layout, failures):
    for net, connected in sorted(layout.grid.items()):
        print(f"grid {net}: {'every shape connected' if connected else 'unconnected shapes'}")
        if not connected:
            failures.append(f"grid {net}: shapes of the grid or of a fixed instance are unconnected")
    if set(layout.grid) != {"VDD", "VSS"}:
        failures.append(f"supply nets {' '.join(sorted(layout.grid)) or 'none'}, not VDD and VSS")
    if layout.unpowered:
        failures.append(f"{len(layout.unpowered)} supply pins on no supply net, first {layout.unpowered[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed OpenROAD database")
    parser.add_argument("--config", required=True, help="the slice's flow configuration (config.mk)")
    parser.add_argument("--tolerance", type=float, default=4.0, help="utilisation tolerance in points")
    parser.add_argument("--first-stage", default=r"stage1_q", help="name of a synchronizer's first stage")
    parser.add_argument("--spares", help="the slice's spare plan, for a layout with spare cells")
    args = parser.parse_args()

    settings = read_config(args.config)
    plan = read_plan(args.spares) if args.spares else None
    layout = Layout(dump(args.database))
    failures = []
    check_utilisation(layout, settings, failures, args.tolerance)
    check_macros(layout, settings, failures)
    check_pins(layout, settings, failures)
    check_scan(layout, settings, failures, args.first_stage, plan["prefix"] if plan else None)
    if plan:
        check_spares(layout, plan, failures)
    check_layers(layout, settings, failures)
    check_supply(layout, failures)

    for line in failures:
        print(f"failure: {line}")
    print("FLOORPLAN CHECK FAIL" if failures else "FLOORPLAN CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
