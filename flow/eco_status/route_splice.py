# ------------------------------------------------------------------
# route_splice.py   the routed nets' wires into the ECO database
# ------------------------------------------------------------------

# Run by `openroad -python`, from the repository root, as
#   route_splice.py WORK_DIR ROUTED_DEF GLOBAL_ROUTE_ODB ROUTE_ODB
#
# Reads the global-route database, and the last round's routed DEF
# into a second database. Each routed net (changed.txt and
# released.txt) gets its wire from the DEF, copied opcode by opcode;
# every other net keeps the wire that it has in the global-route
# database, which is release 1.0's. Then antennas are checked and the
# database is written.

import json
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()
work, routed_def, source_odb, target_odb = sys.argv[1:5]


def read_names(path):
    try:
        with open(path) as file:
            return [line.strip() for line in file if line.strip()]
    except FileNotFoundError:
        return []


with open(f"{work}/views.json") as file:
    views = json.load(file)

routed = read_names(f"{work}/changed.txt") + read_names(f"{work}/released.txt")
if len(set(routed)) != len(routed):
    raise RuntimeError("route_splice: a net is both changed and released")

tech = Tech()
design = Design(tech)
design.readDb(source_odb)
target = design.getBlock()
target_tech = target.getTech()

scratch_db = odb.dbDatabase.create()
odb.read_lef(scratch_db, views["tech_lef"])
for lef in views["lefs"]:
    odb.read_lef(scratch_db, lef)
odb.read_def(scratch_db.getTech(), routed_def)
scratch = scratch_db.getChip().getBlock()

Decoder = odb.dbWireDecoder
RAW_RECT = 14          # opcode of a rectangle in the raw wire data
RAW_OPCODE_MASK = 0x1f


def target_layer(layer):
    found = target_tech.findLayer(layer.getName())
    if found is None:
        raise RuntimeError(f"route_splice: layer {layer.getName()} is not in the database")
    return found


def raw_rects(wire):
    """The rectangles of a wire in order, from its raw data: the Python
    decoder returns no rectangle. Each is an opcode and three operands."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            rects.append(tuple(wire.getData(index + step) for step in range(4)))
    return rects


def wire_shapes(wire):
    """Every shape of a wire, as layer or via name and box, sorted."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                kind = "via " + via.getName()
            else:
                kind = shape.getTechLayer().getName()
            box = shape.getBox()
            shapes.append((kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def copy_wire(name):
    source_net = scratch.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        raise RuntimeError(f"route_splice: net {name} is missing from one database")
    source = source_net.getWire()
    if source is None:
        raise RuntimeError(f"route_splice: the router left {name} without wires")
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    wire = odb.dbWire.create(target_net)
    rects = raw_rects(source)
    decoder = Decoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    pending = None      # a path start that a RULE opcode may follow

    def open_path(rule=None):
        kind, values = pending
        extra = (rule,) if rule is not None else ()
        if kind == "path":
            encoder.newPath(*values, *extra)
        elif kind == "junction":
            encoder.newPath(*values, *extra)
        else:
            encoder.newPathShort(*values, *extra)

    while True:
        opcode = decoder.next()
        if opcode == Decoder.RULE:
            if pending is None:
                raise RuntimeError(f"route_splice: {name} has a rule without a path")
            rule = decoder.getRule()
            ndr = target.findNonDefaultRule(rule.getNonDefaultRule().getName())
            if ndr is None:
                raise RuntimeError(f"route_splice: rule of {name} is not in the database")
            open_path(ndr.getLayerRule(target_layer(rule.getLayer())))
            pending = None
            continue
        if pending is not None:
            open_path()
            pending = None
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            pending = ("path", (target_layer(decoder.getLayer()), decoder.getWireType()))
        elif opcode == Decoder.JUNCTION:
            pending = ("junction", (junctions[decoder.getJunctionValue()], decoder.getWireType()))
        elif opcode == Decoder.SHORT:
            pending = ("short", (junctions[decoder.getJunctionValue()],
                                 target_layer(decoder.getLayer()), decoder.getWireType()))
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == Decoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise RuntimeError(f"route_splice: tech via {decoder.getTechVia().getName()} missing")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"route_splice: block via {decoder.getVia().getName()} missing")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            if not rects:
                raise RuntimeError(f"route_splice: {name} has more rectangles than its raw data")
            encoder.addRect(*rects.pop(0))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"route_splice: opcode {opcode} in {name} is not handled")
    if rects:
        raise RuntimeError(f"route_splice: {len(rects)} rectangles of {name} were not copied")
    encoder.end()
    # The copy must give the same shapes, layer by layer and via by via.
    if wire_shapes(wire) != wire_shapes(source):
        raise RuntimeError(f"route_splice: {name} copied with other shapes than routed")


for name in routed:
    copy_wire(name)

open_nets = []
for net in target.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None:
        open_nets.append(net.getName())
if open_nets:
    raise RuntimeError(f"route_splice: {len(open_nets)} nets have no wires, first {open_nets[0]}")

design.evalTclString(f"set antenna_nets [check_antennas -report_file {work}/antennas.txt]")
antenna_nets = int(design.evalTclString("set antenna_nets"))
design.writeDb(target_odb)

summary = {
    "nets_copied": len(routed),
    "antenna_nets": antenna_nets,
    "splice_seconds": round(time.time() - start),
}
with open(f"{work}/splice.json", "w") as file:
    json.dump(summary, file, indent=2)
print("route_splice:", json.dumps(summary))
