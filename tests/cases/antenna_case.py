import os
import sys

import odb



def um(value):
    return round(value * 1000)


def place(block, master, name, x_um, y_um):
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(um(x_um), um(y_um))
    inst.setPlacementStatus("PLACED")
    return inst


def pin(block, tech, name, direction, x_um, net=None):
    net = net or odb.dbNet_create(block, name)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType(direction)
    bterm.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, tech.findLayer("Metal2"), um(x_um), 0, um(x_um + 0.2), um(0.5))
    bpin.setPlacementStatus("PLACED")
    return bterm


def bare_master(db, tech):
    # A cell whose LEF carries no antenna data
    lib = odb.dbLib_create(db, "case_cells", tech)
    master = odb.dbMaster_create(lib, "case_bare")
    master.setWidth(um(1.44))
    master.setHeight(um(3.78))
    master.setType("CORE")
    for name, direction in (("A", "INPUT"), ("Y", "OUTPUT")):
        mterm = odb.dbMTerm_create(master, name, direction, "SIGNAL")
        odb.dbBox_create(odb.dbMPin_create(mterm), tech.findLayer("Metal1"), 200, 1500, 400, 1800)
    master.setFrozen()
    return master


def main():
    mode, out = sys.argv[1], sys.argv[2]
    faulty = mode == "faulty"
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    cells = odb.read_lef(db, os.environ["CELL_LEF"])
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "antenna_case")
    block.setDieArea(odb.Rect(0, 0, um(48.0), um(37.8)))

    # BUFFER, port to port
    buffer = place(block, cells.findMaster("sg13g2_buf_1"), "buffer", 9.6, 7.56)
    pin(block, tech, "in_ok", "INPUT", 2.0)
    buffer.findITerm("A").connect(block.findNet("in_ok"))
    pin(block, tech, "out_ok", "OUTPUT", 4.0)
    buffer.findITerm("X").connect(block.findNet("out_ok"))

    # UNUSED INPUT, with a net and no cell
    pin(block, tech, "spare", "INPUT", 6.0)

    # FAULTS: a cell without antenna data, and a pin without its net
    if faulty:
        bare = place(block, bare_master(db, tech), "bare", 19.2, 7.56)
        pin(block, tech, "in_bare", "INPUT", 8.0)
        bare.findITerm("A").connect(block.findNet("in_bare"))
        pin(block, tech, "loose", "INPUT", 10.0).disconnect()

    # The views keep TopMetal1 open, so the case has a shape there.
    odb.dbObstruction_create(block, tech.findLayer("TopMetal1"), 0, 0, um(48.0), um(37.8))
    odb.write_db(db, out)


main()
