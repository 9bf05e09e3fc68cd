import os
import sys

import odb

# RULE VALUES
PAD_SITES = 1
MIN_SIGNAL_PINS = 5
RESERVED_OFFSET_UM = 0.21
RESERVED_PITCH_UM = 1.68
RESERVED_HALF_WIDTH_UM = 0.31
PIN_STACK_UM = 1.5
TRUNK_LAYERS = {
    "partition": {"Metal4", "Metal5"},
    "top": {"Metal5", "TopMetal1"},
}
CLOCK_PORTS = ("mclk", "hclk")


def fail(message):
    print(f"RULES ERROR {message}")
    sys.exit(2)


def signal_pin_count(master):
    count = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            count += 1
    return count


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith(
        ("sg13g2_fill", "sg13g2_decap")
    )


# PADDING
def check_padding(block, report):
    site_width = None
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        if not inst.isPlaced():
            report.write(f"unplaced {inst.getName()}\n")
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    for row in block.getRows():
        site_width = row.getSite().getWidth()
        break
    if site_width is None:
        fail("the block has no rows")
    need = PAD_SITES * site_width
    violations = 0
    listed = 0
    for cells in rows.values():
        cells.sort(key=lambda item: item[0])
        for index, (x_min, x_max, inst) in enumerate(cells):
            if signal_pin_count(inst.getMaster()) < MIN_SIGNAL_PINS:
                continue
            listed += 1
            left_gap = x_min - cells[index - 1][1] if index > 0 else need
            right_gap = cells[index + 1][0] - x_max if index + 1 < len(cells) else need
            if left_gap < need or right_gap < need:
                violations += 1
                report.write(f"padding {inst.getName()} {inst.getMaster().getName()} left {left_gap} right {right_gap}\n")
    return listed, violations


# WIRE SHAPES
def wire_path_shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while iterator.getNextShape(path_shape):
            yield path_shape


def wire_shapes(wire):
    for path_shape in wire_path_shapes(wire):
        yield path_shape.shape


# CLOCK TRUNKS
def clock_trunk_nets(block):
    trunk = []
    seen = set()
    frontier = []
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            frontier.append(bterm.getNet())
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        drives_tree_cell = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock():
                continue
            name = master.getName()
            if name.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp")):
                drives_tree_cell = True
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
        if drives_tree_cell:
            trunk.append(net)
    return trunk


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append(box)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.extend(bpin.getBoxes())
    return boxes


def subtract(piece, cut):
    """The parts of rectangle piece (x0, y0, x1, y1) outside rectangle cut."""
    x0, y0, x1, y1 = piece
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [piece]
    parts = []
    if cy0 > y0:
        parts.append((x0, y0, x1, cy0))
    if cy1 < y1:
        parts.append((x0, cy1, x1, y1))
    low, high = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        parts.append((x0, low, cx0, high))
    if cx1 < x1:
        parts.append((cx1, low, x1, high))
    return parts


def in_pin_stack(shape_box, boxes, margin):
    """Whether every point of the shape lies within margin of one of the
    pins: the via stacks that the trunk rule allows below the trunk layers,
    and a piece between two pins whose margins meet. A shape that only
    begins there, such as a run along a lower layer away from the pins, does
    not."""
    pieces = [(shape_box.xMin(), shape_box.yMin(), shape_box.xMax(), shape_box.yMax())]
    for box in boxes:
        cut = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        pieces = [part for piece in pieces for part in subtract(piece, cut)]
        if not pieces:
            return True
    return False


def check_trunks(block, level, dbu, report):
    allowed = TRUNK_LAYERS[level]
    margin = int(PIN_STACK_UM * dbu)
    nets = clock_trunk_nets(block)
    violations = 0
    for net in nets:
        wire = net.getWire()
        if wire is None:
            report.write(f"unrouted trunk {net.getName()}\n")
            violations += 1
            continue
        boxes = pin_boxes(net)
        for shape in wire_shapes(wire):
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            if layer is None or layer.getName() in allowed:
                continue
            box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if in_pin_stack(box, boxes, margin):
                continue
            violations += 1
            report.write(f"trunk {net.getName()} {layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    return len(nets), violations


# RESERVED TRACKS
def metal5_shapes(block):
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for path_shape in wire_path_shapes(wire):
                shape = path_shape.shape
                if shape.isVia():
                    for via_box in shape_via_boxes(shape, path_shape.point):
                        yield net.getName(), via_box
                    continue
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "Metal5":
                    yield net.getName(), (shape.yMin(), shape.yMax(), shape.xMin(), shape.xMax())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    for via_box in sbox_via_boxes(sbox):
                        yield net.getName(), via_box
                    continue
                layer = sbox.getTechLayer()
                if layer is not None and layer.getName() == "Metal5":
                    yield net.getName(), (sbox.yMin(), sbox.yMax(), sbox.xMin(), sbox.xMax())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "Metal5":
                    yield "pin " + bterm.getName(), (box.yMin(), box.yMax(), box.xMin(), box.xMax())
    for fill in block.getFills():
        layer = fill.getTechLayer()
        if layer is not None and layer.getName() == "Metal5":
            rect = fill.getRect()
            yield "fill", (rect.yMin(), rect.yMax(), rect.xMin(), rect.xMax())


def shape_via_boxes(shape, point):
    # The via's own boxes, moved to its place on the wire.
    via = shape.getTechVia() or shape.getVia()
    x, y = point.x(), point.y()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == "Metal5":
            boxes.append((y + box.yMin(), y + box.yMax(), x + box.xMin(), x + box.xMax()))
    return boxes


def sbox_via_boxes(sbox):
    # The binding returns the placed via shapes, and the list given is left
    # as it was.
    boxes = []
    for box in sbox.getViaBoxes([]):
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == "Metal5":
            boxes.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    return boxes


def check_reserved(block, dbu, report):
    offset = round(RESERVED_OFFSET_UM * dbu)
    pitch = round(RESERVED_PITCH_UM * dbu)
    half = round(RESERVED_HALF_WIDTH_UM * dbu)
    violations = 0
    shapes = 0
    for owner, (y_min, y_max, x_min, x_max) in metal5_shapes(block):
        shapes += 1
        first = (y_min - half - offset) // pitch
        last = (y_max + half - offset) // pitch + 1
        for index in range(first, last + 1):
            centre = offset + index * pitch
            if y_max > centre - half and y_min < centre + half:
                violations += 1
                report.write(f"reserved {owner} y {y_min} {y_max} x {x_min} {x_max} centreline {centre}\n")
                break
    return shapes, violations


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in TRUNK_LAYERS:
        fail("usage: check_rules.py partition|top DB REPORT_DIR")
    level, path, report_dir = sys.argv[1:]
    if not os.path.exists(path):
        fail(f"no database {path}")
    os.makedirs(report_dir, exist_ok=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    with open(os.path.join(report_dir, "padding.rpt"), "w") as report:
        listed, padding = check_padding(block, report)
    with open(os.path.join(report_dir, "trunks.rpt"), "w") as report:
        trunk_nets, trunks = check_trunks(block, level, dbu, report)
    with open(os.path.join(report_dir, "reserved.rpt"), "w") as report:
        shapes, reserved = check_reserved(block, dbu, report)

    if trunk_nets == 0:
        fail("no clock trunk net found")
    summary = (
        f"padding {padding} of {listed} listed instances\n"
        f"trunks {trunks} shapes off {sorted(TRUNK_LAYERS[level])} on {trunk_nets} trunk nets\n"
        f"reserved {reserved} of {shapes} Metal5 shapes\n"
    )
    with open(os.path.join(report_dir, "summary.rpt"), "w") as report:
        report.write(summary)
    print(summary, end="")
    total = padding + trunks + reserved
    print("RULES PASS" if total == 0 else f"RULES FAIL {total}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
