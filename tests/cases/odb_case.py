import os

import odb

# Helpers for the small databases that the tests of the flow's scripts
# build: cells of the kit's standard cell library placed by hand, and wires
# drawn as paths of points.

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef")


def um(value):
    return round(value * 1000)


def read_kit(db):
    """The kit's technology and standard cell library, read into db."""
    odb.read_lef(db, os.path.join(KIT, "sg13g2_tech.lef"))
    return odb.read_lef(db, os.path.join(KIT, "sg13g2_stdcell.lef"))


def place(block, master_name, name, x_um, y_um, lib):
    inst = odb.dbInst_create(block, lib.findMaster(master_name), name)
    inst.setLocation(um(x_um), um(y_um))
    inst.setPlacementStatus("PLACED")
    return inst


def route(net, layer, points):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    for x_um, y_um in points:
        encoder.addPoint(um(x_um), um(y_um))
    encoder.end()


def connect(net, inst, pin):
    odb.dbITerm.connect(inst.findITerm(pin), net)
