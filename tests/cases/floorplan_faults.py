import sys

import odb

# Each fault breaks one floorplan target in a copy of the placed partition.
fault, source, target = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if fault == "macro_turned":
    macro = block.findInst("u_store_low.u_macro")
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R270")
    macro.setPlacementStatus("FIRM")
elif fault == "pin_on_north":
    bpin = list(block.findBTerm("drv_data[0]").getBPins())[0]
    box = list(bpin.getBoxes())[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    top = block.getDieArea().yMax()
    odb.dbBox.destroy(box)
    odb.dbBox_create(bpin, layer, box.xMin(), top - height, box.xMin() + width, top)
elif fault == "tracks_shifted":
    layer = db.getTech().findLayer("Metal5")
    grid = block.findTrackGrid(layer)
    odb.dbTrackGrid.destroy(grid)
    grid = odb.dbTrackGrid_create(block, layer)
    grid.addGridPatternY(0, block.getDieArea().dy() // 420, 420)
elif fault == "chain_cut":
    bterm = block.findBTerm("scan_out[3]")
    bterm.disconnect()
else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, target)
