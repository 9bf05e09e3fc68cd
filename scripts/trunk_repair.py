"""Route again, one at a time, the trunks that the rules script finds off
the trunk layers, each alone with the fence open only at its own pins and
every other routed net held; then, together, a trunk that could not be so
routed and the trunks that the router found in its way.

In the trunks' own route every trunk pin opens the fence, so a trunk that
finds its trunk layers full beside another trunk's pin steps down through
that pin's opening. Routed again with only its own pins open, it has to
stay on the trunk layers or fail. Where it fails against another trunk's
wire, the two (or more) are routed again together, each with the fence
open at its pins only. A new route is taken only where the router names
none of the trunks routed, they have fewer shapes off the trunk layers
between them than before (judged by the rules script's own test) and each
is within the length bound; otherwise the first routes stay. Trunks routed
against everything else held leave the database consistent whichever way
they are judged.

Run with OpenROAD's Python:
  trunk_repair.py plan DATABASE TRUNK_REPORT TRUNKS
  trunk_repair.py prepare DATABASE NET[,NET...] SCRATCH NETS [--reach UM]
  trunk_repair.py merge DATABASE ROUTED NETS DRC_REPORT TARGET LEVEL LOG
                  [--growth PERCENT] [--slack UM] [--partners FILE] [--replace]
                  [--reach UM]

plan: TRUNKS lists the trunks that TRUNK_REPORT (check_rules.py's
trunks.rpt) names, most shapes first; a clock port net without a wire is
left to the route of the other nets.
prepare: SCRATCH holds the trunks named (a comma between two) without
their wires, every other routed net held as a special net, every other net
special, and with --reach no cell or wire further than that from the
trunks' guides; NETS names the trunks for trunk_fence.py and
route_trunks.tcl.
merge: TARGET is DATABASE with the new wires of the trunks in NETS from
ROUTED if DRC_REPORT (the router's violations) names none of them, the
rules script's test finds fewer shapes of them off the trunk layers of
LEVEL than in DATABASE, and no length grew by more than the larger of
--growth and --slack; LOG gets a line a trunk. With --reach, as given to
prepare, every new shape must also lie within that reach of the trunks'
guides: the scratch database holds no wire or cell beyond it, so a route
that leaves it was made blind to what stands there. With --replace, the new
routes are taken without fewer shapes off the trunk layers than before, if
they have no more: for a trunk routed again for a violation that the
router did not name. With --partners, a trunk
routed alone and kept for violations that name other trunks appends a line
to FILE: its name and theirs, a comma between two, for a route together.
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_rules  # noqa: E402
import hold_trunks  # noqa: E402

TRUNK_LINE = re.compile(r"^(unrouted )?trunk (\S+)")


def fail(message):
    sys.exit(f"trunk_repair: {message}")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {path}")
    return db, db.getChip().getBlock()


def find_net(block, name, where):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {where}")
    return net


def read_names(path):
    with open(path) as names:
        return [line.strip() for line in names if line.strip()]


def wire_length(net):
    """Routed length: the long side of each segment, vias left out."""
    total = 0
    for shape in check_rules.wire_shapes(net.getWire()):
        if not shape.isVia():
            total += max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
    return total


def off_layer_shapes(net, level, dbu):
    """Shapes of the trunk off its layers, by the rules script's test."""
    allowed = check_rules.TRUNK_LAYERS[level]
    margin = int(check_rules.PIN_STACK_UM * dbu)
    boxes = check_rules.pin_boxes(net)
    count = 0
    for shape in check_rules.wire_shapes(net.getWire()):
        if shape.isVia() or shape.getTechLayer() is None or shape.getTechLayer().getName() in allowed:
            continue
        if not check_rules.in_pin_stack(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), boxes, margin):
            count += 1
    return count


# PLAN
def plan(arguments):
    _, block = read_block(arguments.database)
    counts = {}
    with open(arguments.trunk_report) as report:
        for line in report:
            if not line.strip():
                continue
            match = TRUNK_LINE.match(line)
            if match is None:
                fail(f"unparsed line in {arguments.trunk_report}: {line.strip()}")
            counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    names = []
    for name in sorted(counts, key=lambda item: (-counts[item], item)):
        net = find_net(block, name, arguments.database)
        if net.getNonDefaultRule() is None or net.getWire() is None:
            print(f"left to the other nets' route: {name}")
            continue
        names.append(name)
    with open(arguments.trunks, "w") as out:
        out.write("".join(f"{name}\n" for name in names))
    print(f"trunks to route again: {len(names)}")


# PREPARE
def prepare(arguments):
    _, block = read_block(arguments.database)
    group = [find_net(block, name, arguments.database) for name in arguments.net.split(",")]
    for trunk in group:
        if trunk.getNonDefaultRule() is None or trunk.getWire() is None or not list(trunk.getGuides()):
            fail(f"{trunk.getName()} has no trunk rule, wire or guides")
        odb.dbWire_destroy(trunk.getWire())
    # With --reach, cells and wires further than that from every guide of
    # the trunks are left out of the scratch database, which spares the
    # router their pin access and region queries. merge then takes no route
    # that leaves that reach.
    region = None
    if arguments.reach is not None:
        areas = reach_areas(group, arguments.reach, block.getDbUnitsPerMicron())
        region = (min(area[0] for area in areas), min(area[1] for area in areas),
                  max(area[2] for area in areas), max(area[3] for area in areas))

    def meets(box):
        if box[2] < region[0] or box[0] > region[2] or box[3] < region[1] or box[1] > region[3]:
            return False
        return any(area[0] <= box[2] and box[0] <= area[2] and area[1] <= box[3] and box[1] <= area[3]
                   for area in areas)

    held = other = dropped = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net in group:
            continue
        wire = net.getWire()
        if wire is not None and region is not None and not any(
                meets((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                for shape in check_rules.wire_shapes(wire)):
            odb.dbWire_destroy(wire)
            wire = None
            dropped += 1
        if wire is not None:
            hold_trunks.hold_net(net, {})
            held += 1
        else:
            for guide in list(net.getGuides()):
                odb.dbGuide_destroy(guide)
            net.setSpecial()
            other += 1
    removed = 0
    if region is not None:
        for inst in list(block.getInsts()):
            box = inst.getBBox()
            if not meets((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                odb.dbInst_destroy(inst)
                removed += 1
    hold_trunks.clear_access_points(block)
    odb.write_db(block.getDataBase(), arguments.scratch)
    with open(arguments.nets, "w") as out:
        out.write("".join(f"{trunk.getName()}\n" for trunk in group))
    print(f"{arguments.net}: {held} routed nets held, {other} other nets left out ({dropped} of them routed beyond "
          f"reach), {removed} cells beyond reach removed")


def reach_areas(group, reach_um, dbu):
    """The trunks' guides, each grown by the reach."""
    reach = round(reach_um * dbu)
    return [(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
            for trunk in group for box in (guide.getBox() for guide in trunk.getGuides())]


def outside(box, areas):
    """Whether part of box lies outside every area: what is left of it
    after each area is cut away."""
    pieces = [box]
    for ax0, ay0, ax1, ay1 in areas:
        left = []
        for x0, y0, x1, y1 in pieces:
            if ax0 >= x1 or ax1 <= x0 or ay0 >= y1 or ay1 <= y0:
                left.append((x0, y0, x1, y1))
                continue
            if x0 < ax0:
                left.append((x0, y0, ax0, y1))
            if ax1 < x1:
                left.append((ax1, y0, x1, y1))
            if y0 < ay0:
                left.append((max(x0, ax0), y0, min(x1, ax1), ay0))
            if ay1 < y1:
                left.append((max(x0, ax0), ay1, min(x1, ax1), y1))
        pieces = left
        if not pieces:
            return False
    return True


# MERGE
def merge(arguments):
    db, block = read_block(arguments.database)
    _, routed_block = read_block(arguments.routed)
    dbu = block.getDbUnitsPerMicron()
    with open(arguments.drc_report) as report:
        named = set(re.findall(r"net:(\S+)", report.read()))
    names = read_names(arguments.nets)
    nets = [find_net(block, name, arguments.database) for name in names]
    news = [find_net(routed_block, name, arguments.routed) for name in names]
    where = {name: f"{name} " if len(names) > 1 else "" for name in names}
    areas = reach_areas(nets, arguments.reach, dbu) if arguments.reach is not None else None
    verdicts = []
    off_before = off_after = 0
    for name, net, new in zip(names, nets, news):
        before = wire_length(net)
        off_before += off_layer_shapes(net, arguments.level, dbu)
        if new.getWire() is None:
            verdicts.append(f"{where[name]}not routed")
            continue
        after = wire_length(new)
        off_after += off_layer_shapes(new, arguments.level, dbu)
        bound = max(before * (1 + arguments.growth / 100), before + arguments.slack * dbu)
        beyond = 0 if areas is None else sum(
            outside((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), areas)
            for shape in check_rules.wire_shapes(new.getWire()))
        if name in named:
            verdicts.append(f"{where[name]}violations")
        elif beyond:
            verdicts.append(f"{where[name]}{beyond} shapes beyond the reach of its guides")
        elif after > bound:
            verdicts.append(f"{where[name]}{after / dbu:.1f} um against {before / dbu:.1f} um")
    if not verdicts and (off_after > off_before or (off_after == off_before and not arguments.replace)):
        verdicts.append(f"{off_after} shapes off the trunk layers against {off_before}")
    taken = not verdicts
    with open(arguments.log, "a") as log:
        for name, net, new in zip(names, nets, news):
            if taken:
                before = wire_length(net)
                hold_trunks.copy_wire(net, new)
                log.write(f"routed again {name}: {wire_length(net) / dbu:.1f} um against {before / dbu:.1f} um\n")
            else:
                log.write(f"first route kept {name}: {'; '.join(verdicts)}\n")
    # A trunk routed alone and stopped by other trunks' wires is to be
    # routed again together with them.
    partners = sorted(other for other in named - set(names)
                      if block.findNet(other) is not None and block.findNet(other).getNonDefaultRule() is not None)
    if arguments.partners and not taken and len(names) == 1 and names[0] in named and partners:
        with open(arguments.partners, "a") as out:
            out.write(",".join(names + partners) + "\n")
    odb.write_db(db, arguments.target)
    print("new route taken" if taken else f"first route kept: {'; '.join(verdicts)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan")
    command.add_argument("database")
    command.add_argument("trunk_report")
    command.add_argument("trunks")
    command = commands.add_parser("prepare")
    command.add_argument("database")
    command.add_argument("net")
    command.add_argument("scratch")
    command.add_argument("nets")
    command.add_argument("--reach", type=float)
    command = commands.add_parser("merge")
    command.add_argument("database")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("drc_report")
    command.add_argument("target")
    command.add_argument("level", choices=sorted(check_rules.TRUNK_LAYERS))
    command.add_argument("log")
    command.add_argument("--growth", type=float, default=10.0)
    command.add_argument("--slack", type=float, default=20.0)
    command.add_argument("--replace", action="store_true")
    command.add_argument("--partners")
    command.add_argument("--reach", type=float)
    arguments = parser.parse_args()
    {"plan": plan, "prepare": prepare, "merge": merge}[arguments.command](arguments)


main()
