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


# Each wire is encoded again opcode by opcode. Layers, vias, pins and junctions are looked up by name or mapped,
# because object ids differ between the two databases.
def copy_wire(source, target_net, block):
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise SystemExit(f"failure: block via {decoder.getVia().getName()} is missing in the layout")
            last = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*decoder.getRect())
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            raise SystemExit(f"failure: {target_net.getName()} has a non-default rule, which the copy does not carry")
        else:
            raise SystemExit(f"failure: opcode {opcode} in {target_net.getName()} is not handled")
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.TECH_VIA,
                      odb.dbWireDecoder.VIA):
            junctions[decoder.getJunctionId()] = last
    encoder.end()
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
    wire = copy_wire(source.getWire(), net, block)
    if shapes(wire) != shapes(source.getWire()):
        raise SystemExit(f"failure: the copy of {name} differs from its route")
odb.write_db(block.getDataBase(), args.out)
print(f"spare merge: {len(names)} nets copied shape for shape into {args.out}, {len(released)} of them held nets routed again")
