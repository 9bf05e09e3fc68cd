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


def make_block(db, lib, name, width_um, height_um, rows, sites):
    """A block of the given die with rows of the kit's core site, the first
    at 3.78 um, each starting 4.8 um from the west edge."""
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, name)
    block.setDieArea(odb.Rect(0, 0, um(width_um), um(height_um)))
    site = lib.findSite("CoreSite")
    for row in range(rows):
        odb.dbRow_create(block, f"row{row}", site, um(4.8), um(3.78 * (row + 1)), "R0", "HORIZONTAL", sites,
                         site.getWidth())
    return block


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
