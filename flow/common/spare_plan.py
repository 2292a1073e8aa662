import argparse
import bisect
import collections
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="finished layout")
parser.add_argument("--plan", required=True, help="spares.txt of the level")
parser.add_argument("--fill", required=True, help="fill masters, space separated")
parser.add_argument("--groups-out", required=True)
parser.add_argument("--release-out", required=True, help="old nets that cross a spare's own metal")
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.layout)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
fill_masters = set(args.fill.split())

# plan
plan = {"region": None, "min_cell_area": 0.0, "keepout": 0.0, "groups": None}
members = []
with open(args.plan) as file:
    for line in file:
        words = line.split("#")[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key in ("tie", "cell", "flop"):
            members.append((key, values[0], int(values[1])))
        elif key == "prefix":
            plan["prefix"] = values[0]
        elif key == "pitch":
            plan["pitch"] = (float(values[0]), float(values[1]))
        elif key == "region":
            plan["region"] = tuple(float(value) for value in values)
        elif key in ("min_cell_area", "keepout"):
            plan[key] = float(values[0])
        elif key == "groups":
            plan["groups"] = int(values[0])
        else:
            raise SystemExit(f"failure: unknown key {key} in {args.plan}")
if sum(1 for kind, _, count in members if kind == "tie" for _ in range(count)) != 2:
    raise SystemExit("failure: a group needs two tie cells, one for its logic and one for its flops")
for _, name, _ in members:
    if db.findMaster(name) is None:
        raise SystemExit(f"failure: no master {name}")

# macros and their keep-out
keepout = round(plan["keepout"] * dbu)
macro_boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macro_boxes.append((box.xMin() - keepout, box.yMin() - keepout, box.xMax() + keepout, box.yMax() + keepout))


def near_macro(x1, y1, x2, y2):
    return any(x2 > mx1 and x1 < mx2 and y2 > my1 and y1 < my2 for mx1, my1, mx2, my2 in macro_boxes)


# Tiles of the pitch over the region. A tile gets a group only where the level's own standard cells cover at least
# min_cell_area of it, and the group goes to the centroid of those cells, so that groups follow the logic.
core = block.getCoreArea()
region = plan["region"] or (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
x1, y1, x2, y2 = region
columns = max(1, round((x2 - x1) / plan["pitch"][0]))
rows = max(1, round((y2 - y1) / plan["pitch"][1]))
tile_x = (x2 - x1) / columns
tile_y = (y2 - y1) / rows
tiles = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName() in fill_masters or master.getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    if not (x1 <= x < x2 and y1 <= y < y2):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    tile = tiles[(int((x - x1) / tile_x), int((y - y1) / tile_y))]
    tile[0] += area
    tile[1] += area * x
    tile[2] += area * y
points = []
for row in range(rows):
    for column in range(columns):
        area, sum_x, sum_y = tiles.get((column, row), (0.0, 0.0, 0.0))
        if area < plan["min_cell_area"] or area == 0:
            print(f"spare: tile {column},{row} holds {area:.1f} um2 of cells, no group")
            continue
        points.append((round(sum_x / area * dbu), round(sum_y / area * dbu), area))
print(f"spare: {columns} x {rows} tiles of {tile_x:.2f} x {tile_y:.2f} um, {len(points)} groups")
if plan["groups"] is not None and plan["groups"] != len(points):
    raise SystemExit(f"failure: {plan['groups']} groups planned, the tiles give {len(points)}")

# M1, V1 and M2 shapes of every routed net, by row, to find places where the old wires would touch a cell's own metal
# or block access to its pins
m2 = tech.findLayer("M2")
low_layers = {tech.findLayer(name): name for name in ("M1", "V1", "M2")}
row_height = next(iter(block.getRows())).getSite().getHeight()
held_boxes = {name: collections.defaultdict(list) for name in low_layers.values()}
m2_boxes = held_boxes["M2"]


def add_box(layer, box_x1, box_y1, box_x2, box_y2, name=None):
    for index in range(box_y1 // row_height, box_y2 // row_height + 1):
        held_boxes[layer][index].append((box_x1, box_y1, box_x2, box_y2, name))


def add_m2(box_x1, box_y1, box_x2, box_y2):
    add_box("M2", box_x1, box_y1, box_x2, box_y2)


for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    origin = via.getBBox()
                    dx = shape.xMin() - origin.xMin()
                    dy = shape.yMin() - origin.yMin()
                    for box in via.getBoxes():
                        if box.getTechLayer() in low_layers:
                            add_box(low_layers[box.getTechLayer()], box.xMin() + dx, box.yMin() + dy,
                                    box.xMax() + dx, box.yMax() + dy, net.getName())
                elif shape.getTechLayer() in low_layers:
                    add_box(low_layers[shape.getTechLayer()], shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                            net.getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == m2:
                add_m2(box.xMin(), box.yMin(), box.xMax(), box.yMax())
track_y = sorted(block.findTrackGrid(m2).getGridY())
clearance = m2.getSpacing() + m2.getWidth() // 2


# A cell's own metal on M1, V1 and M2 (pins and obstructions) must keep the layer's spacing from every old wire. The
# router takes both as fixed and does not check them against each other, so an overlap would be a short in the GDS.
# Returns the nets whose wires come too near, with None for a supply net.
def own_metal_crossings(x, y, orient, master):
    crossing = set()
    shapes = [geometry for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
              for mpin in mterm.getMPins() for geometry in mpin.getGeometry()]
    shapes += list(master.getObstructions())
    for geometry in shapes:
        layer = geometry.getTechLayer()
        if layer not in low_layers:
            continue
        space = layer.getSpacing()
        box_x1 = x + geometry.xMin() - space
        box_x2 = x + geometry.xMax() + space
        if orient == "R0":
            box_y1, box_y2 = y + geometry.yMin() - space, y + geometry.yMax() + space
        else:
            box_y1 = y + master.getHeight() - geometry.yMax() - space
            box_y2 = y + master.getHeight() - geometry.yMin() + space
        for index in range(box_y1 // row_height, box_y2 // row_height + 1):
            for bx1, by1, bx2, by2, name in held_boxes[low_layers[layer]][index]:
                if bx2 > box_x1 and bx1 < box_x2 and by2 > box_y1 and by1 < box_y2:
                    crossing.add(name)
    return crossing


def free_access(x, y, orient, master):
    # a pin counts as reachable where an M2 track crosses it with room for a via pad and a short stub
    if orient not in ("R0", "MX"):
        raise SystemExit(f"failure: row orientation {orient} is not handled")
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        points = 0
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                pin_x1 = x + geometry.xMin()
                pin_x2 = x + geometry.xMax()
                if orient == "R0":
                    pin_y1, pin_y2 = y + geometry.yMin(), y + geometry.yMax()
                else:
                    pin_y1, pin_y2 = y + master.getHeight() - geometry.yMax(), y + master.getHeight() - geometry.yMin()
                start = bisect.bisect_left(track_y, pin_y1)
                for track in track_y[start:]:
                    if track > pin_y2:
                        break
                    window = (pin_x1 - 2 * m2.getPitch(), track - clearance, pin_x2 + 2 * m2.getPitch(),
                              track + clearance)
                    blocked = any(bx2 > window[0] and bx1 < window[2] and by2 > window[1] and by1 < window[3]
                                  for bx1, by1, bx2, by2, _ in m2_boxes[track // row_height])
                    if not blocked:
                        points += 1
        if points < 2:
            return False
    return True


# fill runs by row
row_orient = {}
site_width = {}
for row in block.getRows():
    row_orient[row.getOrigin()[1]] = row.getOrient()
    site_width[row.getOrigin()[1]] = row.getSite().getWidth()
fills = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName() in fill_masters:
        box = inst.getBBox()
        fills[box.yMin()].append([box.xMin(), box.xMax(), inst])
for entries in fills.values():
    entries.sort(key=lambda entry: entry[0])


# Each cell takes the nearest run of fill, within forty rows (10.8 um) of its group's point, that is wide enough for it and
# two sites more on either side, clear of the macros' keep-out, and with every pin reachable past the old wires. Only
# the fill under it is taken out. A cell that abuts an old one can take the access point of the old cell's pin, and
# the router then stops on DRT-1231.
def place_in_fill(inst, x, y):
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    candidates = []
    for row_y, entries in fills.items():
        if abs(row_y + height / 2 - y) > 40 * height:
            continue
        site = site_width[row_y]
        runs = []
        for fill_min, fill_max, _ in entries:
            if runs and runs[-1][1] == fill_min:
                runs[-1][1] = fill_max
            else:
                runs.append([fill_min, fill_max])
        for run_start, run_end in runs:
            low = run_start + 2 * site
            high = run_end - 2 * site - width
            if high < low:
                continue
            for want in (min(max(x - width // 2, low), high), low, high):
                place = low + ((want - low) // site) * site
                cost = abs(place + width / 2 - x) + abs(row_y + height / 2 - y)
                candidates.append((cost, place, row_y))
    # The nearest place clear of old wires is taken. Where none is, the place whose own metal the fewest signal nets'
    # wires cross is taken, and those nets are routed again with the tie nets.
    chosen = None
    fallback = None
    for cost, place, row_y in sorted(set(candidates)):
        if near_macro(place, row_y, place + width, row_y + height):
            continue
        crossing = own_metal_crossings(place, row_y, row_orient[row_y], master)
        if None in crossing:
            continue
        access = free_access(place, row_y, row_orient[row_y], master)
        if not crossing and access:
            chosen = (place, row_y, crossing)
            break
        if access and (fallback is None or len(crossing) < len(fallback[2])):
            fallback = (place, row_y, crossing)
        if crossing:
            covered_places[0] += 1
        else:
            blocked_places[0] += 1
    chosen = chosen or fallback
    if chosen is not None:
        place, row_y, crossing = chosen
        released.update(crossing)
        kept = []
        for entry in fills[row_y]:
            if entry[1] > place and entry[0] < place + width:
                odb.dbInst.destroy(entry[2])
                fill_removed.append(entry)
            else:
                kept.append(entry)
        fills[row_y] = kept
        inst.setOrient(row_orient[row_y])
        inst.setLocation(place, row_y)
        inst.setPlacementStatus("PLACED")
        return
    raise SystemExit(f"failure: no room for {inst.getName()} within forty rows")


# groups
blocked_places = [0]
released = set()
covered_places = [0]
fill_removed = []
spares = []
with open(args.groups_out, "w") as report:
    for group, (x, y, area) in enumerate(points):
        name = f"{plan['prefix']}g{group:02d}"
        ties = [odb.dbNet.create(block, f"{name}_tie{index}") for index in (0, 1)]
        tie_index = 0
        for kind, master_name, count in members:
            master = db.findMaster(master_name)
            short = re.sub(r"_ASAP7_75t_\w+$", "", master_name).lower()
            for k in range(count):
                inst = odb.dbInst.create(block, master, f"{name}_{short}_{k}")
                spares.append(inst)
                for iterm in inst.getITerms():
                    mterm = iterm.getMTerm()
                    if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                        continue
                    if kind == "tie" and mterm.getIoType() == "OUTPUT":
                        iterm.connect(ties[tie_index])
                    elif kind != "tie" and mterm.getIoType() == "INPUT":
                        iterm.connect(ties[1 if kind == "flop" else 0])
                if kind == "tie":
                    tie_index += 1
                place_in_fill(inst, x, y)
        report.write(f"{name} {x / dbu:.3f} {y / dbu:.3f} {area:.1f}\n")
print(f"spare: {len(spares)} cells in {len(points)} groups, {len(fill_removed)} fill cells taken out under them, "
      f"{covered_places[0]} places passed over because old wires cross the cell's own metal and "
      f"{blocked_places[0]} because they crowd a pin; {len(released)} nets cross a spare and are routed again")
with open(args.release_out, "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(released)))
odb.write_db(db, args.out)
