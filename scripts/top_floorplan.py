import argparse
import os
import sys

import odb
from openroad import Design, Tech

from floorplan import BAND_CENTRE, BAND_PITCH, SITE_NAME, pin_side, setting, snap_down, snap_up


def find_instances(block, master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    site = None
    for lib in design.getDb().getLibs():
        site = site or lib.findSite(SITE_NAME)
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    def um(value):
        return int(round(value * dbu))

    partitions = find_instances(block, os.environ["PARTITION"])
    logs = [block.findInst(name) for name in os.environ["FP_LOG_MACROS"].split()]
    if len(partitions) != 4 or None in logs:
        sys.exit(f"top_floorplan: expected four partitions and the log macros, found {len(partitions)} partitions")
    partition_width = partitions[0].getMaster().getWidth() / dbu
    partition_height = partitions[0].getMaster().getHeight() / dbu
    log_width = logs[0].getMaster().getWidth() / dbu
    log_height = logs[0].getMaster().getHeight() / dbu

    # AREA
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
    log_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logs) / dbu**2
    free_area = cell_area * setting("FP_GROWTH") / setting("FP_UTILIZATION")

    # OUTLINE
    # The partitions stand in a row on the south strip. The strip height is a
    # multiple of 1.68 um, so the partitions keep the reserved Metal5 grid
    # of the top, and the north edge lies in the middle of a free band.
    strip = setting("FP_STRIP_HEIGHT")
    if abs(strip / BAND_PITCH - round(strip / BAND_PITCH)) > 1e-6:
        sys.exit(f"top_floorplan: strip height {strip} is not a multiple of {BAND_PITCH} um")
    channel = snap_down(setting("FP_CHANNEL"), site_width)
    edge = snap_down(setting("FP_EDGE"), site_width)
    die_width = 2 * edge + 4 * partition_width + 3 * channel
    margin_x = setting("FP_CORE_MARGIN_SITES", int) * site_width
    margin_y = setting("FP_CORE_MARGIN_ROWS", int) * row_height
    core_width = snap_down(die_width - 2 * margin_x, site_width)
    partition_top = strip + partition_height
    partition_halo = setting("FP_PARTITION_HALO")
    macro_halo = setting("FP_MACRO_HALO")
    north_by_area = (free_area + log_area) / core_width
    north_by_macros = setting("FP_LOG_CHANNEL") + macro_halo + log_height + macro_halo
    north = max(north_by_area, north_by_macros) + partition_halo + margin_y
    die_height = snap_up(partition_top + north - BAND_CENTRE, BAND_PITCH) + BAND_CENTRE
    core_bottom = margin_y
    core_top = core_bottom + snap_down(die_height - 2 * margin_y, row_height)
    core = (margin_x, core_bottom, margin_x + core_width, core_top)
    design.evalTclString(
        f"initialize_floorplan -site {SITE_NAME}"
        f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
        f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")

    # PARTITIONS
    placed = []
    for index, inst in enumerate(partitions):
        x = edge + index * (partition_width + channel)
        inst.setOrient("R0")
        inst.setLocation(um(x), um(strip))
        inst.setPlacementStatus("FIRM")
        placed.append(inst)

    # LOG MACROS
    # Both stand at the north edge on either side of the centre, pins to the
    # south, and leave the middle of the north edge to the AHB slave, the
    # bridge and the register file.
    centre = die_width / 2
    gap = snap_up(setting("FP_LOG_GAP"), site_width)
    log_y = core_bottom + snap_down(core_top - macro_halo - log_height - core_bottom, row_height)
    for inst, x in ((logs[0], centre - gap / 2 - log_width), (logs[1], centre + gap / 2)):
        inst.setOrient("R0")
        inst.setLocation(um(snap_down(x, site_width)), um(log_y))
        if pin_side(inst) != "south":
            sys.exit(f"top_floorplan: {inst.getName()} has its pins on the {pin_side(inst)} edge")
        inst.setPlacementStatus("FIRM")
        placed.append(inst)

    # ROWS
    # Rows stay in the south strip and in the north strip only. The band of
    # the partitions, channels and edges included, keeps no row, so the
    # channels stay plain. The log macros keep a halo for their pin flops.
    blocked = [(0, um(strip - partition_halo), um(die_width), um(partition_top + partition_halo))]
    for inst in logs:
        box = inst.getBBox()
        blocked.append((box.xMin() - um(macro_halo), box.yMin() - um(macro_halo),
                        box.xMax() + um(macro_halo), box.yMax() + um(macro_halo)))
    min_sites = setting("FP_MIN_ROW_SITES", int)
    rows = list(block.getRows())
    made = 0
    for row in rows:
        box = row.getBBox()
        spans = [(box.xMin(), box.xMax())]
        for x_low, y_low, x_high, y_high in blocked:
            if box.yMax() <= y_low or box.yMin() >= y_high:
                continue
            cut = []
            for low, high in spans:
                if high <= x_low or low >= x_high:
                    cut.append((low, high))
                    continue
                if low < x_low:
                    cut.append((low, x_low))
                if high > x_high:
                    cut.append((x_high, high))
            spans = cut
        if spans == [(box.xMin(), box.xMax())]:
            continue
        name, row_site, orient, y = row.getName(), row.getSite(), row.getOrient(), box.yMin()
        odb.dbRow_destroy(row)
        pitch = row_site.getWidth()
        for part, (low, high) in enumerate(spans):
            low = box.xMin() + -(-(low - box.xMin()) // pitch) * pitch
            count = (high - low) // pitch
            if count < min_sites:
                continue
            odb.dbRow_create(block, f"{name}_{part}", row_site, low, y, orient, "HORIZONTAL", count, pitch)
            made += 1

    # SEEDS
    # Each group's port, limit check and FIFO belong in the north strip above
    # their own partition, and each log macro's read flops
    # at its pins. Global placement starts from here: every cell named under
    # a group stands at the middle of the strip above its partition (beside
    # a log macro, see below), the
    # read flops below their macro's pins, every other cell of the top at the
    # middle of the north edge, and the placer spreads them from there.
    north_bottom = um(partition_top + partition_halo)
    north_middle = (north_bottom + um(core_top)) // 2
    seeded = [0] * len(partitions)
    read_flops = [entry.split(":") for entry in os.environ["FP_READ_FLOPS"].split()]
    # A group whose column holds a log macro is seeded in the part of the
    # column beside the macro, away from the centre, and its merge stage at
    # the macro's outer edge, so that only the merged pair runs under the
    # macro to the centre.
    def column_seed(index):
        box = partitions[index].getBBox()
        low, high = box.xMin(), box.xMax()
        for macro in logs:
            edge_low = macro.getBBox().xMin() - um(macro_halo)
            edge_high = macro.getBBox().xMax() + um(macro_halo)
            if edge_low < high and edge_high > low:
                if (low + high) // 2 < um(centre):
                    high = min(high, edge_low)
                else:
                    low = max(low, edge_high)
        return (low + high) // 2

    def merge_seed(index):
        box = partitions[index].getBBox()
        for macro in logs:
            macro_box = macro.getBBox()
            if macro_box.xMin() < box.xMax() and macro_box.xMax() > box.xMin():
                if macro_box.xMax() < um(centre):
                    return macro_box.xMin() - um(macro_halo + 20)
                return macro_box.xMax() + um(macro_halo + 20)
        sys.exit(f"top_floorplan: no log macro above {partitions[index].getName()} for its merge stage")

    merges = [entry.split(":") for entry in os.environ["FP_MERGE_CELLS"].split()]
    for cell in cells:
        x, y = um(centre), north_middle
        for index, inst in enumerate(partitions):
            if cell.getName().startswith(os.environ["FP_GROUP_CELLS"].replace("{g}", str(index))):
                x = column_seed(index)
                seeded[index] += 1
        for prefix, index in merges:
            if cell.getName().startswith(prefix):
                x = merge_seed(int(index))
        for macro_name, prefix in read_flops:
            if cell.getName().startswith(prefix):
                box = block.findInst(macro_name).getBBox()
                x = (box.xMin() + box.xMax()) // 2
                y = box.yMin() - um(macro_halo + row_height)
        cell.setLocation(x - cell.getMaster().getWidth() // 2, y)
        cell.setPlacementStatus("PLACED")
    if 0 in seeded:
        sys.exit("top_floorplan: a group has no cells to seed")

    north_rows = sum(row.getSiteCount() for row in block.getRows() if row.getBBox().yMin() >= north_bottom)
    north_row_area = north_rows * site_width * row_height
    lines = [
        f"die            {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.2f}",
        f"core           {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um",
        f"south strip    0 to {strip:.2f} um",
        f"north strip    {partition_top:.2f} to {die_height:.2f} um, {north_row_area:.0f} um2 of rows",
        f"cell area      {cell_area:.0f} um2 synthesized, {cell_area * setting('FP_GROWTH'):.0f} um2 with growth",
        f"north strip    {cell_area / north_row_area:.1%} utilization as synthesized,"
        f" {cell_area * setting('FP_GROWTH') / north_row_area:.1%} with growth",
        f"rows           {made} row segments",
    ]
    for inst in placed:
        box = inst.getBBox()
        lines.append(f"block          {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}"
                     f" to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}")
    for index, count in enumerate(seeded):
        lines.append(f"group seed     {partitions[index].getName()}: {count} named cells")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
