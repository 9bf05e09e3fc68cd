import sys

import klayout.db as kdb

path, design = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"HANDOFF {path} has the top cells {tops}, not {design}")
box = layout.top_cell().dbbox()
print(f"HANDOFF GDS {path}: {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
