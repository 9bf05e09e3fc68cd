import argparse
import fnmatch
import os
import sys

from openroad import Design, Tech

RESERVED_OFFSET = 0.21
BAND_PITCH = 1.68
KEEP_OUT = 0.31
BAND_CENTRE = 1.05


def trace_chains(block, faults):
    """Follows each scan input through buffers, scan data pins and Q outputs to its scan output."""
    prefix_in = os.environ["SCAN_IN"]
    prefix_out = os.environ["SCAN_OUT"]
    most = int(os.environ["SCAN_MAX_LENGTH"])
    avoid_last = os.environ["SCAN_AVOID_LAST"].split()
    chains = int(os.environ["SCAN_CHAINS"])
    lines = []

    def is_buffer(inst):
        return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))

    def reached(net):
        """Scan data pins and output ports that a net reaches through buffers."""
        pins, ports, todo = [], [], [net]
        while todo:
            current = todo.pop()
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    pins.append(inst)
                elif is_buffer(inst) and inst.getFirstOutput() is not None and inst.getFirstOutput().getNet():
                    todo.append(inst.getFirstOutput().getNet())
        return pins, ports

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
    seen = set()
    ports_in = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix_in + "[")),
                      key=lambda bterm: int(bterm.getName()[len(prefix_in) + 1:-1]))
    if len(ports_in) != chains:
        faults.append(f"{len(ports_in)} scan inputs, {chains} chains expected")
    for port in ports_in:
        index = port.getName()[len(prefix_in) + 1:-1]
        net = port.getNet()
        length = 0
        last = None
        while net is not None:
            pins, ports = reached(net)
            if ports and not pins:
                wanted = f"{prefix_out}[{index}]"
                if ports != [wanted]:
                    faults.append(f"chain {index} ends on {' '.join(ports)}, not {wanted}")
                break
            if len(pins) != 1:
                faults.append(f"chain {index} forks or stops after {length} flops")
                break
            flop = pins[0]
            if flop.getName() in seen:
                faults.append(f"chain {index} meets {flop.getName()} a second time")
                break
            seen.add(flop.getName())
            length += 1
            last = flop
            output = flop.findITerm("Q")
            net = output.getNet() if output is not None else None
        if length > most:
            faults.append(f"chain {index} holds {length} flops, over {most}")
        if last is not None and any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in avoid_last):
            faults.append(f"chain {index} ends on {last.getName()}")
        lines.append(f"chain {index} {length} flops, last {last.getName() if last else 'none'}")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("--report", required=True)
    parser.add_argument("--placed", action="store_true", help="report regions and trace the scan chains")
    parser.add_argument("--utilization", type=float, nargs=2, metavar=("TARGET", "TOLERANCE"),
                        help="hold the utilization of a globally placed database to its target")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    db_tech = design.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    grid = db_tech.getManufacturingGrid() if db_tech.hasManufacturingGrid() else 1
    die = block.getDieArea()
    faults = []
    lines = []

    def um(value):
        return value / dbu

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    centre_x = (die.xMin() + die.xMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not inst.isFixed():
            faults.append(f"macro {name} is not fixed")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            faults.append(f"macro {name} leaves the die")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            faults.append(f"macro {name} at {um(x)} {um(y)} is off the manufacturing grid")
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        box_x = (box.xMin() + box.xMax()) / 2
        facing_centre = (pin_x - box_x) * (centre_x - box_x) > 0
        edge = min(abs(pin_x - box.xMin()), abs(box.xMax() - pin_x))
        if not facing_centre or edge > 0.05 * box.getDX():
            faults.append(f"macro {name} has its pins away from the centre column")
        lines.append(f"macro {name} {inst.getOrient()} {um(box.xMin()):.3f} {um(box.yMin()):.3f}"
                     f" {um(box.xMax()):.3f} {um(box.yMax()):.3f}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                faults.append(f"macros {first.getName()} and {second.getName()} overlap")
    for row in block.getRows():
        row_box = row.getBBox()
        for inst in macros:
            box = inst.getBBox()
            if (row_box.xMin() < box.xMax() and box.xMin() < row_box.xMax()
                    and row_box.yMin() < box.yMax() and box.yMin() < row_box.yMax()):
                faults.append(f"row {row.getName()} runs under macro {inst.getName()}")

    # PINS
    south = os.environ["PIN_SOUTH_WEST"].split() + os.environ["PIN_SOUTH_EAST"].split()
    clock_name = os.environ["PIN_CLOCK"]
    clock_layer = os.environ["PIN_CLOCK_LAYER"]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        if not bpins:
            faults.append(f"port {name} has no pin")
            continue
        for box in bpins[0].getBoxes():
            layer = box.getTechLayer().getName()
            if name == clock_name:
                bottom = um(box.yMin())
                band_low = (bottom - RESERVED_OFFSET) % BAND_PITCH
                if layer != clock_layer or box.yMax() != die.yMax() or band_low < KEEP_OUT:
                    faults.append(f"clock pin {name} is not in the lower half of the free band at the north edge")
                top_band = (um(die.yMax()) - BAND_CENTRE) % BAND_PITCH
                if min(top_band, BAND_PITCH - top_band) > 1e-6:
                    faults.append("the north edge is not in the middle of a free Metal5 band")
                continue
            side = "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "other"
            wanted = "south" if any(fnmatch.fnmatchcase(name, pattern) for pattern in south) else "north"
            if side != wanted:
                faults.append(f"port {name} is on the {side} edge, wanted {wanted}")
            if db_tech.findLayer(layer).getDirection() != "VERTICAL":
                faults.append(f"port {name} is on {layer}, which is not vertical")

    # TRACKS
    reserved_layer = db_tech.findLayer(os.environ["RESERVED_LAYER"])
    track_grid = block.findTrackGrid(reserved_layer)
    if track_grid is None:
        faults.append(f"no track grid on {reserved_layer.getName()}")
    else:
        origins = track_grid.getGridY()
        if not origins or abs(um(origins[0]) - RESERVED_OFFSET) > 1e-6 or \
                any(abs(um(b - a) - BAND_PITCH / 4) > 1e-6 for a, b in zip(origins, origins[1:])):
            faults.append(f"{reserved_layer.getName()} tracks are not at y = 0.21 + 0.42 n um")

    # RESERVED LANES
    # Every shape on the reserved layer must stay 0.31 um from each reserved
    # centreline. Routing obstructions along the lanes are the lanes
    # themselves and are counted instead.
    def crosses_lane(low, high):
        first = int((um(low) - RESERVED_OFFSET - KEEP_OUT) // BAND_PITCH)
        for k in range(max(first, 0), first + 3):
            centre = RESERVED_OFFSET + BAND_PITCH * k
            if um(low) < centre + KEEP_OUT - 1e-6 and um(high) > centre - KEEP_OUT + 1e-6:
                return centre
        return None

    def reserved_spans(box):
        if not box.isVia():
            return [(box.yMin(), box.yMax())] if box.getTechLayer().getName() == reserved_layer.getName() else []
        via = box.getBlockVia() or box.getTechVia()
        x, y = box.getViaXY()
        return [(y + shape.yMin(), y + shape.yMax()) for shape in via.getBoxes()
                if shape.getTechLayer() is not None and shape.getTechLayer().getName() == reserved_layer.getName()]

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                for low, high in reserved_spans(box):
                    shapes += 1
                    centre = crosses_lane(low, high)
                    if centre is not None:
                        faults.append(f"{net.getName()} {reserved_layer.getName()} shape at y"
                                      f" {um(low):.3f} to {um(high):.3f} meets the lane at {centre:.2f}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == reserved_layer and crosses_lane(box.yMin(), box.yMax()) is not None:
                    faults.append(f"pin {bterm.getName()} meets a reserved lane")
    lanes = [obstruction for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() == reserved_layer]
    expected = int((um(die.yMax()) - RESERVED_OFFSET + KEEP_OUT) // BAND_PITCH) + 1
    if len(lanes) != expected:
        faults.append(f"{len(lanes)} reserved lanes on {reserved_layer.getName()}, expected {expected}")
    lines.append(f"reserved lanes {len(lanes)}, {reserved_layer.getName()} supply shapes checked {shapes}")

    # UTILIZATION
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
             and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
    lines.append(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x"
                 f" {um(core.dy()):.2f} um")
    lines.append(f"cells {len(cells)}, cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
    utilization = cell_area / (core_area - macro_area)
    lines.append(f"utilization {utilization:.1%} of the core less macros")
    if args.utilization and abs(utilization - args.utilization[0]) > args.utilization[1]:
        faults.append(f"utilization {utilization:.1%} is not within {args.utilization[1]:.0%}"
                      f" of the target {args.utilization[0]:.0%}")

    # REGIONS
    # Cell area against row area in the three regions that the macro columns
    # leave: between the stores, between the deskew tables, and the strip
    # north of both columns.
    by_name = {inst.getName(): inst.getBBox() for inst in macros}

    def column_box(prefix):
        found = [box for name, box in by_name.items() if name.startswith(prefix)]
        return found[0] if found else None

    store_west, store_east = column_box("u_store_low"), column_box("u_store_high")
    table_west, table_east = column_box("u_drive_deskew"), column_box("u_compare_deskew")
    if args.placed and None not in (store_west, store_east, table_west, table_east):
        regions = [
            ("lower centre", store_west.xMax(), core.yMin(), store_east.xMin(), store_west.yMax()),
            ("upper centre", table_west.xMax(), store_west.yMax(), table_east.xMin(), table_west.yMax()),
            ("north strip", core.xMin(), table_west.yMax(), core.xMax(), core.yMax()),
        ]
        for label, x0, y0, x1, y1 in regions:
            free = 0
            for row in block.getRows():
                box = row.getBBox()
                overlap_x = min(box.xMax(), x1) - max(box.xMin(), x0)
                overlap_y = min(box.yMax(), y1) - max(box.yMin(), y0)
                if overlap_x > 0 and overlap_y > 0:
                    free += overlap_x * overlap_y
            used = 0
            for inst in cells:
                box = inst.getBBox()
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                if x0 <= x < x1 and y0 <= y < y1:
                    used += inst.getMaster().getWidth() * inst.getMaster().getHeight()
            share = used / free if free else 0.0
            lines.append(f"region {label:13s} {um(x1 - x0):7.1f} x {um(y1 - y0):7.1f} um, cells {used / dbu**2:8.0f}"
                         f" of {free / dbu**2:8.0f} um2 of rows, {share:.1%}")

    # SCAN CHAINS
    if args.placed:
        lines += trace_chains(block, faults)

    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"{len(faults)} faults")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
