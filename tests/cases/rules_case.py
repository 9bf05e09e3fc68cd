import sys

import odb

from odb_case import connect, place, read_kit, route, um


def route_paths(net, paths):
    """One wire of several paths, each a layer and its points."""
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, points in paths:
        encoder.newPath(layer, "ROUTED")
        for x_um, y_um in points:
            encoder.addPoint(um(x_um), um(y_um))
    encoder.end()


def main():
    # clean: every rule kept; faulty: each rule broken once; drop: the
    # clock trunk runs on Metal2 from its pin's via stack 10 um away from it;
    # bridge: the trunk joins two of its pins, 1.1 um apart, on Metal3
    mode, out = sys.argv[1], sys.argv[2]
    faulty = mode == "faulty"
    db = odb.dbDatabase.create()
    lib = read_kit(db)
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "rules_case")
    block.setDieArea(odb.Rect(0, 0, um(96.0), um(37.8)))
    site = lib.findSite("CoreSite")
    odb.dbRow_create(block, "row0", site, um(4.8), um(3.78), "R0", "HORIZONTAL", 180, site.getWidth())

    # SCAN FLOPS, padded or abutting
    first = place(block, "sg13g2_sdfbbp_1", "first_flop", 4.8 + 0.48, 3.78, lib)
    second_x = first.getBBox().xMax() / 1000 + (0.0 if faulty else 0.96)
    second = place(block, "sg13g2_sdfbbp_1", "second_flop", second_x, 3.78, lib)

    # CLOCK TRUNK, port to a buffer to the flops
    buffer = place(block, "sg13g2_buf_8", "clock_buffer", 72.0, 3.78, lib)
    root = odb.dbNet_create(block, "mclk")
    odb.dbBTerm_create(root, "mclk").setIoType("INPUT")
    connect(root, buffer, "A")
    trunk_layer = tech.findLayer("Metal2" if faulty else "Metal4")
    if faulty:
        route(root, trunk_layer, [(76.0, 37.0), (76.0, 20.0)])
    else:
        # A Metal2 piece of the via stack at the buffer's input, within
        # 1.5 um of it, or in the drop case a run that starts there
        pin = buffer.findITerm("A").getBBox()
        x_um = round((pin.xMin() + pin.xMax()) / 2 / 480) * 0.48
        y_um = (pin.yMin() + pin.yMax()) / 2000
        reach = 10.0 if mode == "drop" else 1.0
        paths = [(trunk_layer, [(76.0, 37.0), (76.0, 20.0)]),
                 (tech.findLayer("Metal2"), [(x_um, y_um), (x_um, y_um + reach)])]
        if mode == "bridge":
            # A mirrored buffer to the west, its input 1.14 um from the
            # first's: the Metal3 piece between them reaches more than
            # 1.5 um from each pin, but every point of it lies within
            # 1.5 um of one of them.
            twin = place(block, "sg13g2_buf_8", "clock_buffer_twin", 72.0, 3.78, lib)
            twin.setOrient("MY")
            twin.setLocation(um(72.0 - 6.24), um(3.78))
            connect(root, twin, "A")
            paths.append((tech.findLayer("Metal3"), [(70.6, y_um), (73.4, y_um)]))
        route_paths(root, paths)
    leaf = odb.dbNet_create(block, "clock_leaf")
    connect(leaf, buffer, "X")
    connect(leaf, first, "CLK")
    connect(leaf, second, "CLK")

    # METAL5 WIRE, on or off a reserved centreline
    signal = odb.dbNet_create(block, "signal")
    y_um = 0.21 + 1.68 * 10 + (0.0 if faulty else 0.84)
    route(signal, tech.findLayer("Metal5"), [(6.0, y_um), (30.0, y_um)])

    odb.write_db(db, out)


main()
