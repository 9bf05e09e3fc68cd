import argparse
import math
import os
import sys

import odb
from openroad import Design, Tech

SITE_NAME = "CoreSite"
BAND_PITCH = 1.68  # four Metal5 tracks
BAND_CENTRE = 1.05  # middle of the free band above a reserved centreline


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"floorplan: {name} is not set")
    return kind(os.environ[name])


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def pin_side(inst):
    """Edge of the placed instance that holds its signal pins."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {
        "west": x - box.xMin(),
        "east": box.xMax() - x,
        "south": y - box.yMin(),
        "north": box.yMax() - y,
    }
    return min(distances, key=distances.get)


def turn_to_face(inst, side):
    for orient in ("R90", "R270", "MXR90", "MYR90"):
        inst.setOrient(orient)
        if pin_side(inst) == side:
            return orient
    sys.exit(f"floorplan: no quarter turn puts the pins of {inst.getName()} on its {side} edge")


def find_macro(block, master, prefix):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and inst.getName().startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one {master} under {prefix}, found {len(found)}")
    return found[0]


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

    # AREA
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
    growth = setting("FP_GROWTH")
    utilization = setting("FP_UTILIZATION")
    free_area = cell_area * growth / utilization

    # OUTLINE
    # The north edge sits in the middle of a free Metal5 band, so the die
    # height is 1.05 um above a multiple of 1.68 um.
    die_width = snap_down(setting("FP_DIE_WIDTH"), site_width)
    margin_x = setting("FP_CORE_MARGIN_SITES", int) * site_width
    margin_y = setting("FP_CORE_MARGIN_ROWS", int) * row_height
    core_width = snap_down(die_width - 2 * margin_x, site_width)
    core_height = snap_up((free_area + macro_area) / core_width, row_height)
    die_height = snap_up(core_height + 2 * margin_y - BAND_CENTRE, BAND_PITCH) + BAND_CENTRE
    if "FP_DIE_HEIGHT" in os.environ:
        die_height = setting("FP_DIE_HEIGHT")
        if abs((die_height - BAND_CENTRE) / BAND_PITCH - round((die_height - BAND_CENTRE) / BAND_PITCH)) > 1e-6:
            sys.exit(f"floorplan: die height {die_height} is not 1.05 um above a multiple of 1.68 um")
    core_height = snap_down(die_height - 2 * margin_y, row_height)

    def um(value):
        return int(round(value * dbu))

    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    design.evalTclString(
        f"initialize_floorplan -site {SITE_NAME}"
        f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
        f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")

    # MACROS
    # Stores at the south, deskew tables above them, pins toward the centre.
    halo = setting("FP_MACRO_HALO")
    gap = setting("FP_MACRO_GAP")
    columns = [
        ("west", "east", os.environ["FP_WEST_MACROS"].split()),
        ("east", "west", os.environ["FP_EAST_MACROS"].split()),
    ]
    placed = []
    for column, facing, entries in columns:
        y = core[1]
        for entry in entries:
            prefix, master = entry.split(":")
            inst = find_macro(block, master, prefix)
            orient = turn_to_face(inst, facing)
            inst.setLocation(0, 0)
            box = inst.getBBox()
            width = box.getDX() / dbu
            height = box.getDY() / dbu
            if column == "west":
                x = core[0]
            else:
                x = core[0] + snap_down(core[2] - width - core[0], site_width)
            inst.setLocation(um(x), um(snap_up(y - core[1], row_height) + core[1]))
            inst.setPlacementStatus("FIRM")
            box = inst.getBBox()
            if box.yMax() > um(core[3]):
                sys.exit(f"floorplan: {inst.getName()} ends above the core")
            odb.dbBox_create(inst, -um(halo), -um(halo), um(halo), um(halo))
            placed.append((inst, orient, facing))
            y = box.yMax() / dbu + gap
    if len(placed) != len(macros):
        sys.exit(f"floorplan: {len(macros)} macros in the netlist, {len(placed)} placed")

    design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

    sites = sum(row.getSiteCount() for row in block.getRows())
    row_area = sites * site_width * row_height
    lines = [
        f"die            {die_width:.2f} x {die_height:.2f} um",
        f"core           {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um",
        f"core area      {core_width * core_height:.0f} um2",
        f"macro area     {macro_area:.0f} um2",
        f"cell area      {cell_area:.0f} um2 synthesized",
        f"sized for      {cell_area * growth:.0f} um2 at {utilization:.0%}",
        f"utilization    {cell_area * growth / (core_width * core_height - macro_area):.1%} with growth,"
        f" {cell_area / (core_width * core_height - macro_area):.1%} as synthesized",
        f"row area       {row_area:.0f} um2 in {len(list(block.getRows()))} rows",
    ]
    for inst, orient, facing in placed:
        box = inst.getBBox()
        lines.append(f"macro          {inst.getName()} {orient} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}"
                     f" to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}, pins {facing}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    design.writeDb(args.output)


if __name__ == "__main__":
    main()
