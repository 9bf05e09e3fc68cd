import argparse
import os
import sys

import odb

LONGEST_NETS = 20


def fail(message):
    print(f"FIGURES FAIL wiring: {message}")
    sys.exit(1)


def wire_boxes(wire):
    """Rectangles of a net's routed segments, vias left out."""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                yield shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def pin_points(net):
    for iterm in net.getITerms():
        box = iterm.getBBox()
        yield (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            yield (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.database):
        fail(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = []

    # NORTH STRIP
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["PARTITION"]]
    if not partitions:
        fail(f"no instance of {os.environ['PARTITION']}")
    strip_bottom = max(inst.getBBox().yMax() for inst in partitions)
    strip_top = die.yMax()
    lines.append(f"north strip y {strip_bottom / dbu:.2f} to {strip_top / dbu:.2f} um, "
                 f"above {len(partitions)} partitions")

    # CUT LINES
    cuts = []
    for name in os.environ["FP_LOG_MACROS"].split():
        macro = block.findInst(name)
        if macro is None:
            fail(f"no macro {name}")
        box = macro.getBBox()
        cuts.append((f"{name} west", box.xMin()))
        cuts.append((f"{name} east", box.xMax()))

    # ROUTED NETS
    nets = []
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        nets.append((net, wire, list(wire_boxes(wire))))
    if unrouted:
        fail(f"{len(unrouted)} of {len(nets) + len(unrouted)} nets have no routed wire, such as {unrouted[0]}")
    lines.append(f"{len(nets)} routed signal and clock nets")

    # CUTS AT THE LOG MACROS
    # A net counts at a cut when the bounding box of its wires spans the cut
    # line and reaches into the strip.
    bounds = []
    for net, wire, boxes in nets:
        if boxes:
            bounds.append((min(box[0] for box in boxes), min(box[1] for box in boxes),
                           max(box[2] for box in boxes), max(box[3] for box in boxes)))
    figures = []
    for label, x in cuts:
        count = sum(1 for x_min, y_min, x_max, y_max in bounds
                    if x_min < x < x_max and y_max > strip_bottom and y_min < strip_top)
        if count == 0:
            fail(f"no net spans the cut at {label}")
        lines.append(f"cut {label} x {x / dbu:.2f} um: {count} nets")
        figures.append((f"cut_{label.replace('.u_macro', '').replace(' ', '_')}_nets", count))

    # LONGEST NETS
    longest = sorted(nets, key=lambda item: item[1].getLength(), reverse=True)[:LONGEST_NETS]
    ratios = []
    lines.append(f"{'net':60s} {'routed um':>10s} {'hpwl um':>10s} {'ratio':>6s}")
    for net, wire, boxes in longest:
        points = list(pin_points(net))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        half_perimeter = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if half_perimeter == 0:
            fail(f"net {net.getName()} has all its pins at one point")
        ratio = wire.getLength() / half_perimeter
        ratios.append(ratio)
        lines.append(f"{net.getName():60s} {wire.getLength() / dbu:10.1f} {half_perimeter / dbu:10.1f} {ratio:6.2f}")
    figures.append(("longest_nets_detour_max", round(max(ratios), 2)))
    figures.append(("longest_nets_detour_mean", round(sum(ratios) / len(ratios), 2)))

    lines += [f"FIGURE {name} {value}" for name, value in figures]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
