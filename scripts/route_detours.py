import argparse
import os
import sys

import odb

# Routed length against the half perimeter of the pins, for the nets that a
# repair round routed again. A net of at least --min-span um that is more
# than --limit times its span long fails the round, unless the database
# before the round (--before, the one that the round's edits were made on)
# had the net routed over the bound already: a detour that the earlier
# route made and the round's route kept, no more than --kept-growth percent
# longer, is listed as kept and does not fail the round; one that grew
# fails it, and so does one that the round made.
# With --all every routed signal and clock net is listed and nothing is
# judged: the main route's own detours, for the record.


def span(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        return 0
    return (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)
            + max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes))


DATABASES = []


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"route_detours: no database {path}")
    db = odb.dbDatabase.create()
    DATABASES.append(db)
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"route_detours: no block in {path}")
    return chip.getBlock()


def routed_lengths(block, names):
    """The routed length in um of each named net that has a wire."""
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for name in names:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            lengths[name] = net.getWire().getLength() / dbu
    return lengths


def judge(rows, before, limit, growth):
    """Split the rows over the bound into failures and kept detours."""
    over = []
    kept = []
    for ratio, length, net_span, name in rows:
        if ratio <= limit:
            continue
        earlier = before.get(name)
        if earlier is not None and earlier > limit * net_span and length <= earlier * (1.0 + growth / 100.0):
            kept.append((ratio, length, net_span, name, earlier))
        else:
            over.append((ratio, length, net_span, name))
    return over, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("nets", help="the nets routed again, one a line; with --all, ignored")
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--min-span", type=float, required=True)
    parser.add_argument("--before", help="the database that the round's edits were made on")
    parser.add_argument("--kept-growth", type=float, default=2.0)
    parser.add_argument("--all", action="store_true")
    args = parser.parse_args()

    block = read_block(args.database)
    dbu = block.getDbUnitsPerMicron()
    if args.all:
        names = [net.getName() for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")]
    else:
        with open(args.nets) as listed:
            names = [line.strip() for line in listed if line.strip()]
    before = routed_lengths(read_block(args.before), names) if args.before else {}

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
    over, kept = judge(rows, before, args.limit, args.kept_growth)

    what = "routed nets" if args.all else "nets routed again"
    lines = [f"{what} {len(names)}, of at least {args.min_span:.0f} um {len(rows)}, "
             f"over {args.limit:.1f} times their span {len(over) + len(kept)}, "
             f"of which kept from the earlier route {len(kept)}, unrouted {len(unrouted)}",
             "ratio  length_um  span_um  net"]
    lines += [f"{ratio:5.2f} {length:10.1f} {net_span:8.1f}  {name}" for ratio, length, net_span, name in rows[:40]]
    if kept:
        lines.append(f"kept from the earlier route, at most {args.kept_growth:.0f}% longer:")
        lines += [f"{ratio:5.2f} {length:10.1f} {net_span:8.1f}  {name} (before {earlier:.1f})"
                  for ratio, length, net_span, name, earlier in kept]
    if unrouted:
        lines.append("unrouted: " + " ".join(unrouted))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if args.all:
        if unrouted:
            sys.exit(f"route_detours: {len(unrouted)} unrouted")
        return
    if over or unrouted:
        sys.exit(f"route_detours: {len(over)} nets over {args.limit} times their span, {len(unrouted)} unrouted")


if __name__ == "__main__":
    main()
