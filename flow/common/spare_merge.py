import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="database with the spares placed and their nets unrouted")
parser.add_argument("--routed", required=True, help="scratch database in which those nets were routed")
parser.add_argument("--nets", required=True, help="file with the routed nets, one a line")
parser.add_argument("--release", required=True, help="file with held nets that were routed again")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechVia().getName() if shape.getTechVia() else (
                shape.getVia().getName() if shape.getVia() else shape.getTechLayer().getName())
            found.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


# The router's wires hold only paths, points, tech vias and patches, which append copies by id. Both databases read
# the same technology, and the shape check below proves each copy.
def copy_wire(source, target_net):
    wire = odb.dbWire.create(target_net)
    wire.append(source)
    return wire


block = load(args.placed)
routed = load(args.routed)
with open(args.nets) as file:
    names = file.read().split()
with open(args.release) as file:
    released = file.read().split()
for name in released:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"failure: released net {name} is missing or unrouted in the placed layout")
    odb.dbWire.destroy(net.getWire())
names += released
for name in names:
    net = block.findNet(name)
    source = routed.findNet(name)
    if net is None or source is None or source.getWire() is None:
        raise SystemExit(f"failure: net {name} is missing or unrouted")
    if net.getWire() is not None:
        raise SystemExit(f"failure: net {name} already has wires in the placed layout")
    wire = copy_wire(source.getWire(), net)
    if shapes(wire) != shapes(source.getWire()):
        raise SystemExit(f"failure: the copy of {name} differs from its route")

    # the route's guides come along, so that a later detailed route can rip up and route the net again
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    tech = block.getTech()
    for guide in source.getGuides():
        via_layer = guide.getViaLayer()
        odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()),
                           tech.findLayer(via_layer.getName()) if via_layer else None, guide.getBox(),
                           guide.isCongested())
    if not list(net.getGuides()):
        raise SystemExit(f"failure: the route of {name} has no guides")
odb.write_db(block.getDataBase(), args.out)
print(f"spare merge: {len(names)} nets copied shape for shape into {args.out}, {len(released)} of them held nets routed again")
