import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="file with one LEF path a line")
parser.add_argument("--nets", required=True, help="file with the nets to route, one a line")
parser.add_argument("--layers", required=True, help="signal layers, e.g. M2-M6")
parser.add_argument("--drc", required=True)
parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
parser.add_argument("--window", type=float, default=3.0, help="um kept around each group")
parser.add_argument("--release", required=True,
                    help="file of held nets that lose their wires and are routed again; nets of markers are added")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--iterations", type=int, default=64)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
with open(args.lefs) as file:
    for lef in file.read().split():
        tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
with open(args.nets) as file:
    routed = set(file.read().split())
with open(args.release) as file:
    released = set(file.read().split())

# Windows around the groups. Cells and wires outside them are dropped from this scratch copy, so that the router
# works only where the new nets run; a wire of a new net that leaves its window fails the stage below.
dbu = block.getDbUnitsPerMicron()
margin = round(args.window * dbu)
boxes = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith(args.prefix):
        group = name[len(args.prefix):].split("_")[0]
        box = inst.getBBox()
        x1, y1, x2, y2 = boxes.get(group, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        boxes[group] = (min(x1, box.xMin()), min(y1, box.yMin()), max(x2, box.xMax()), max(y2, box.yMax()))
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        raise SystemExit(f"failure: {name} cannot be routed again")
    points = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for box in [iterm.getInst().getBBox() for iterm in net.getITerms()]]
    if net.getWire() is not None:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                points.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    boxes[name] = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[2] for p in points), max(p[3] for p in points))
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
routed |= released
windows = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in boxes.values()]


def in_windows(x1, y1, x2, y2, shrink=0):
    return any(x2 > wx1 + shrink and x1 < wx2 - shrink and y2 > wy1 + shrink and y1 < wy2 - shrink
               for wx1, wy1, wx2, wy2 in windows)


dropped = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not in_windows(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst.destroy(inst)
        dropped += 1
print(f"spare route: {len(windows)} windows, {dropped} cells outside them dropped from the scratch copy")

# Every other net becomes a special net whose shapes are those of its wires, so that the router keeps them as they
# are and routes around them. Reading the finished .odb here in place of its DEF crashed the router.
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in routed:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not in_windows(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    continue
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    via_box = via.getBBox()
                    odb.dbSBox.create(swire, via, shape.xMin() - via_box.xMin(), shape.yMin() - via_box.yMin(), "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
missing = routed - {net.getName() for net in block.getNets()}
if missing:
    raise SystemExit(f"failure: the DEF lacks the nets {sorted(missing)[:5]}")
print(f"spare route: {held} nets held as special wires ({shapes} shapes), {len(routed)} nets to route")

design.evalTclString(f"set_thread_count {args.threads}")
design.evalTclString(f"set_routing_layers -signal {args.layers}")
design.evalTclString(f"set_global_routing_layer_adjustment {args.layers} 0.25")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(f"detailed_route -output_drc {args.drc} -droute_end_iter {args.iterations} -verbose 1")
unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None]
if unrouted:
    raise SystemExit(f"failure: {len(unrouted)} nets left without wires, such as {unrouted[0]}")
# A marker between a new wire and a held one is left to the next round, in which the held net is routed again too.
markers = 0
held_nets = set()
with open(args.drc) as file:
    for line in file:
        if line.strip().startswith("srcs:"):
            markers += 1
            for source in line.split()[1:]:
                if source.startswith("net:"):
                    net = block.findNet(source[4:]) or block.findNet(source[4:].replace("\\", ""))
                    if net is None:
                        raise SystemExit(f"failure: the router's report names {source[4:]}, which the layout lacks")
                    if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                        held_nets.add(net.getName())
if markers and not held_nets:
    print(f"spare route: {markers} markers left on routed nets only, which a longer route may clear")
    raise SystemExit(4)
if markers:
    with open(args.release, "a") as file:
        file.write("".join(f"{name}\n" for name in sorted(held_nets)))
    print(f"spare route: {markers} markers left on {len(held_nets)} held nets, which the next round routes again")
    raise SystemExit(3)

shrink = round(1 * dbu)
for name in sorted(routed):
    paths = odb.dbWirePathItr()
    paths.begin(block.findNet(name).getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not in_windows(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), shrink):
                raise SystemExit(f"failure: a wire of {name} leaves its window at ({shape.xMin() / dbu:.3f}, "
                                 f"{shape.yMin() / dbu:.3f})")
design.writeDb(args.out)
print(f"spare route: {len(routed)} nets routed, written to {args.out}")
