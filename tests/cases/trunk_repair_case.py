import sys

import odb

from odb_case import connect, make_block, place, read_kit, um

# A small top for the trunk repair: a port net to a buffer, a trunk from
# that buffer to a second one 130 um east, a second trunk from there to a
# third buffer 50 um further east, a routed signal net beside the first
# trunk and a cell far from all. The first trunk's wire runs on Metal5 and
# is drawn in one of five ways:
#   dip      steps down to Metal3 for 10 um half way, far from its pins
#   dip2     as dip, and the second trunk steps down too
#   clean    stays on Metal5
#   patch    as clean, with a patch (1.0 x 0.4 um) on Metal5 at x = 60 um
#   long     stays on Metal5 but runs 40 um north and back
#   unrouted has no wire
# The second trunk stays on Metal5 except in mode dip2.
# 'inspect DATABASE' prints what the repair's tests look at, and
# 'route DATABASE' gives the first trunk a clean wire in place, as a route
# of the other nets around held trunks would.

TRUNK_Y = 12.81


def wire_trunk(net, tech, mode):
    if mode == "unrouted":
        return
    metal5, metal3 = tech.findLayer("Metal5"), tech.findLayer("Metal3")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)

    def path(layer, points):
        encoder.newPath(layer, "ROUTED")
        for x_um, y_um in points:
            encoder.addPoint(um(x_um), um(y_um))

    if mode in ("dip", "dip2"):
        path(metal5, [(21.0, TRUNK_Y), (80.0, TRUNK_Y)])
        path(metal3, [(80.0, TRUNK_Y), (90.0, TRUNK_Y)])
        path(metal5, [(90.0, TRUNK_Y), (151.0, TRUNK_Y)])
    elif mode == "long":
        path(metal5, [(21.0, TRUNK_Y), (80.0, TRUNK_Y)])
        path(metal5, [(80.0, TRUNK_Y), (80.0, TRUNK_Y + 40.0)])
        path(metal5, [(80.0, TRUNK_Y + 40.0), (90.0, TRUNK_Y + 40.0)])
        path(metal5, [(90.0, TRUNK_Y + 40.0), (90.0, TRUNK_Y)])
        path(metal5, [(90.0, TRUNK_Y), (151.0, TRUNK_Y)])
    elif mode == "patch":
        path(metal5, [(21.0, TRUNK_Y), (60.0, TRUNK_Y)])
        encoder.addRect(um(-0.5), um(-0.2), um(0.5), um(0.2))
        encoder.addPoint(um(151.0), um(TRUNK_Y))
    else:
        path(metal5, [(21.0, TRUNK_Y), (151.0, TRUNK_Y)])
    encoder.end()


def wire_next(net, tech, mode):
    metal5, metal3 = tech.findLayer("Metal5"), tech.findLayer("Metal3")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    if mode == "dip2":
        for layer, start, end in ((metal5, 151.0, 170.0), (metal3, 170.0, 180.0), (metal5, 180.0, 201.0)):
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(um(start), um(TRUNK_Y))
            encoder.addPoint(um(end), um(TRUNK_Y))
    else:
        encoder.newPath(metal5, "ROUTED")
        encoder.addPoint(um(151.0), um(TRUNK_Y))
        encoder.addPoint(um(201.0), um(TRUNK_Y))
    encoder.end()


def make(mode, out):
    db = odb.dbDatabase.create()
    lib = read_kit(db)
    tech = db.getTech()
    block = make_block(db, lib, "trunk_repair_case", 400.0, 75.6, 18, 800)
    rule = odb.dbTechNonDefaultRule_create(tech, "clock_trunk")

    first = place(block, "sg13g2_buf_8", "clkbuf_first", 20.0, 11.34, lib)
    second = place(block, "sg13g2_buf_8", "clkbuf_second", 150.0, 11.34, lib)
    third = place(block, "sg13g2_buf_8", "clkbuf_third", 200.0, 11.34, lib)
    place(block, "sg13g2_buf_1", "far_cell", 360.0, 60.48, lib)
    beside = place(block, "sg13g2_buf_1", "beside_cell", 60.0, 15.12, lib)

    port = odb.dbNet_create(block, "mclk")
    odb.dbBTerm_create(port, "mclk").setIoType("INPUT")
    connect(port, first, "A")
    trunk = odb.dbNet_create(block, "clknet_trunk")
    connect(trunk, first, "X")
    connect(trunk, second, "A")
    trunk.setNonDefaultRule(rule)
    metal5 = tech.findLayer("Metal5")
    odb.dbGuide_create(trunk, metal5, metal5, odb.Rect(um(14.4), um(7.2), um(158.4), um(21.6)), False)
    wire_trunk(trunk, tech, mode)

    following = odb.dbNet_create(block, "clknet_next")
    connect(following, second, "X")
    connect(following, third, "A")
    following.setNonDefaultRule(rule)
    odb.dbGuide_create(following, metal5, metal5, odb.Rect(um(144.0), um(7.2), um(208.8), um(21.6)), False)
    wire_next(following, tech, mode)

    signal = odb.dbNet_create(block, "signal")
    connect(signal, beside, "X")
    wire = odb.dbWire_create(signal)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("Metal3"), "ROUTED")
    encoder.addPoint(um(60.0), um(16.38))
    encoder.addPoint(um(110.0), um(16.38))
    encoder.end()
    odb.write_db(db, out)


def inspect(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    for name in ("clknet_trunk", "clknet_next", "signal", "mclk"):
        net = block.findNet(name)
        layers = set()
        if net.getWire() is not None:
            iterator = odb.dbWirePathItr()
            iterator.begin(net.getWire())
            wire_path = odb.dbWirePath()
            while iterator.getNextPath(wire_path):
                shape = odb.dbWirePathShape()
                while iterator.getNextShape(shape):
                    if not shape.shape.isVia():
                        layers.add(shape.shape.getTechLayer().getName())
        special = "special" if net.isSpecial() else "regular"
        print(f"net {name} {special} swires {len(list(net.getSWires()))} layers {','.join(sorted(layers)) or 'none'}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    print(f"  box {name} {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    print("cells " + " ".join(sorted(inst.getName() for inst in block.getInsts())))


def route(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    trunk = db.getChip().getBlock().findNet("clknet_trunk")
    if trunk.getWire() is not None:
        sys.exit("trunk_repair_case: clknet_trunk already has a wire")
    wire_trunk(trunk, db.getTech(), "clean")
    odb.write_db(db, path)


if sys.argv[1] == "inspect":
    inspect(sys.argv[2])
elif sys.argv[1] == "route":
    route(sys.argv[2])
else:
    make(sys.argv[1], sys.argv[2])
