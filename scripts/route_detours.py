import argparse
import sys

import odb

# Routed length against the half perimeter of the pins, for the nets that a
# repair round routed again. A net of at least --min-span um that is more
# than --limit times its span long fails the round.


def span(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        return 0
    return (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)
            + max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("nets")
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--min-span", type=float, required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(args.nets) as listed:
        names = [line.strip() for line in listed if line.strip()]

    rows = []
    unrouted = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(name)
            continue
        net_span = span(net) / dbu
        if net_span >= args.min_span:
            rows.append((wire.getLength() / dbu / net_span, wire.getLength() / dbu, net_span, name))
    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > args.limit]

    lines = [f"nets routed again {len(names)}, of at least {args.min_span:.0f} um {len(rows)}, "
             f"over {args.limit:.1f} times their span {len(over)}, unrouted {len(unrouted)}",
             "ratio  length_um  span_um  net"]
    lines += [f"{ratio:5.2f} {length:10.1f} {net_span:8.1f}  {name}" for ratio, length, net_span, name in rows[:40]]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if over or unrouted:
        sys.exit(f"route_detours: {len(over)} nets over {args.limit} times their span, {len(unrouted)} unrouted")


main()
