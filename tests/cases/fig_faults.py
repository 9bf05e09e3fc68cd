import sys

import odb

# Each fault spoils one figure in a copy of a level's database.
fault, source, target = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() == "CORE" and not master.getName().startswith(
        ("sg13g2_fill", "sg13g2_decap"))


if fault == "cells_removed":
    # A quarter of the logic lost from the globally placed partition
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst)]
    for inst in cells[::4]:
        odb.dbInst.destroy(inst)
    print(f"removed {len(cells[::4])} of {len(cells)} cells")
elif fault == "clock_cut":
    # One scan flop of the routed partition off its clock net
    flop = next(inst for inst in block.getInsts() if inst.findITerm("SCD") is not None)
    flop.findITerm("CLK").disconnect()
    print(f"clock pin of {flop.getName()} disconnected")
elif fault == "wire_removed":
    # The longest routed net of the top without its wire
    nets = [net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None]
    net = max(nets, key=lambda item: item.getWire().getLength())
    odb.dbWire.destroy(net.getWire())
    print(f"wire of {net.getName()} removed")
else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, target)
