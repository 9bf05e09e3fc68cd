import argparse
import os
import sys

import odb


def fail(message):
    print(f"FIGURES FAIL utilization: {message}")
    sys.exit(1)


def is_physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith(
        ("sg13g2_fill", "sg13g2_decap")
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--target", type=float, nargs=2, required=True, metavar=("UTILIZATION", "TOLERANCE"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.database):
        fail(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # MACROS
    # Each macro counts with the part of it that lies in the core.
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("no macro in the block")
    macro_area = 0
    for inst in macros:
        box = inst.getBBox()
        width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
        height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
        macro_area += max(width, 0) * max(height, 0)

    # STANDARD CELLS
    # Logic, scan flops and clock gates at their own size, without fill,
    # taps or the placement padding.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} of {len(cells)} cells are not placed, such as {unplaced[0]}")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)

    core_area = core.dx() * core.dy()
    utilization = 100 * cell_area / (core_area - macro_area)
    target, tolerance = (100 * value for value in args.target)
    lines = [
        f"database {args.database}",
        f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area / dbu**2:.0f} um2",
        f"macros {len(macros)}, {macro_area / dbu**2:.0f} um2",
        f"standard cells {len(cells)}, {cell_area / dbu**2:.0f} um2",
        f"utilization {utilization:.1f}% of the core less macros, target {target:.0f}% within {tolerance:.0f} points",
        f"FIGURE utilization_percent {utilization:.1f}",
    ]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.1f}% is outside {target:.0f}% +- {tolerance:.0f} points")


main()
