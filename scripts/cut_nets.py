import argparse
import os
import sys

import odb

# Nets across the vertical cuts at the log macros' west and east edges, in
# the north strip, from a placed or globally routed top: by the bounding
# box of each net's pins, and, where the database has guides, of its
# guides.


def fail(message):
    print(f"cut_nets: {message}")
    sys.exit(1)


def spans(box, x, low, high):
    return box[0] < x < box[2] and box[3] > low and box[1] < high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["PARTITION"]]
    if not partitions:
        fail(f"no instance of {os.environ['PARTITION']}")
    low = max(inst.getBBox().yMax() for inst in partitions)
    high = block.getDieArea().yMax()

    cuts = []
    for name in os.environ["FP_LOG_MACROS"].split():
        macro = block.findInst(name)
        if macro is None:
            fail(f"no macro {name}")
        cuts.append((f"{name} west", macro.getBBox().xMin()))
        cuts.append((f"{name} east", macro.getBBox().xMax()))

    pin_boxes = []
    guide_boxes = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        pin_boxes.append((min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                          max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)))
        guides = [guide.getBox() for guide in net.getGuides()]
        if guides:
            guide_boxes.append((min(b.xMin() for b in guides), min(b.yMin() for b in guides),
                                max(b.xMax() for b in guides), max(b.yMax() for b in guides)))

    lines = [f"north strip y {low / dbu:.2f} to {high / dbu:.2f} um, {len(pin_boxes)} nets, "
             f"{len(guide_boxes)} with guides"]
    for label, x in cuts:
        by_pins = sum(1 for box in pin_boxes if spans(box, x, low, high))
        if by_pins == 0:
            fail(f"no net spans the cut at {label}")
        line = f"cut {label} x {x / dbu:.2f} um: {by_pins} nets by their pins"
        if guide_boxes:
            line += f", {sum(1 for box in guide_boxes if spans(box, x, low, high))} by their guides"
        lines.append(line)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
