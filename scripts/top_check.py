import argparse
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

from floorplan import pin_side

RESERVED_OFFSET = 0.21
BAND_PITCH = 1.68
BAND_CENTRE = 1.05
KEEP_OUT = 0.31
CHANNEL_MAX = 25.0
# Least share of a group's named cells above its own partition. The log
# macros and their halos take about 40% of the north strip above groups 1
# and 2, and at the placement density of 0.5 that the freeze outline needs
# to route, their units spread towards the centre (58% and 59% in r09,
# against 93% to 97% for groups 0 and 3).
GROUP_SHARE = 0.55


def buffer_output(iterm):
    """The output of a buffer whose input is iterm, or None."""
    master = iterm.getInst().getMaster().getName()
    if master.startswith("sg13g2_buf") and iterm.getMTerm().getName() == "A":
        return iterm.getInst().findITerm("X")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    db_tech = design.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    faults = []
    lines = []

    def um(value):
        return value / dbu

    def on_grid(value, pitch, offset=0.0):
        steps = (value - offset) / pitch
        return abs(steps - round(steps)) < 1e-6

    # PARTITIONS
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["PARTITION"]),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) != 4:
        faults.append(f"{len(partitions)} partitions, expected 4")
    for inst in partitions:
        box = inst.getBBox()
        if not inst.isFixed() or inst.getOrient() != "R0":
            faults.append(f"partition {inst.getName()} is not fixed at R0")
        if not on_grid(um(box.yMin()), BAND_PITCH):
            faults.append(f"partition {inst.getName()} stands at y {um(box.yMin()):.3f}, not a multiple of 1.68 um")
        if box.yMin() != partitions[0].getBBox().yMin():
            faults.append(f"partition {inst.getName()} is out of the row")
        lines.append(f"partition      {inst.getName()} at {um(box.xMin()):.2f} {um(box.yMin()):.2f}"
                     f" to {um(box.xMax()):.2f} {um(box.yMax()):.2f}")
    for first, second in zip(partitions, partitions[1:]):
        channel = um(second.getBBox().xMin() - first.getBBox().xMax())
        lines.append(f"channel        {first.getName()} to {second.getName()} {channel:.2f} um")
        if channel > CHANNEL_MAX:
            faults.append(f"channel between {first.getName()} and {second.getName()} is {channel:.2f} um")
    strip_top = partitions[0].getBBox().yMin()
    north_bottom = partitions[0].getBBox().yMax()

    # OUTLINE
    lines.append(f"die            {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {die.dx() / die.dy():.2f}")
    if not on_grid(um(die.yMax()), BAND_PITCH, BAND_CENTRE):
        faults.append("the north edge is not in the middle of a free Metal5 band")

    # LOG MACROS
    for name in os.environ["FP_LOG_MACROS"].split():
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"no macro {name}")
            continue
        box = inst.getBBox()
        if not inst.isFixed() or pin_side(inst) != "south" or box.yMin() < north_bottom:
            faults.append(f"macro {name} is not fixed in the north strip with its pins to the south")
        lines.append(f"macro          {name} {inst.getOrient()} at {um(box.xMin()):.2f} {um(box.yMin()):.2f}"
                     f" to {um(box.xMax()):.2f} {um(box.yMax()):.2f}")

    # PINS
    streams = os.environ["PORT_STREAMS"].split()
    clocks = os.environ["PIN_CLOCKS"].split()
    clock_layer = os.environ["PIN_CLOCK_LAYER"]
    edges = {"south": 0, "north": 0, "east": 0, "west": 0}
    stream_ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"port {name} has no pin")
            continue
        box = boxes[0]
        side = "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else \
            "west" if box.xMin() == die.xMin() else "east"
        edges[side] += 1
        if name in clocks:
            if box.getTechLayer().getName() != clock_layer or side != "north":
                faults.append(f"clock pin {name} is not on {clock_layer} at the north edge")
            elif clock_layer == "Metal5":
                band_low = (um(box.yMin()) - RESERVED_OFFSET) % BAND_PITCH
                if band_low < KEEP_OUT or um(box.yMin()) < um(die.yMax()) - BAND_PITCH / 2:
                    faults.append(f"clock pin {name} is not in the lower half of the north edge's free band")
            elif any(strap.getTechLayer() is not None and strap.getTechLayer().getName() == clock_layer
                     and strap.xMin() < box.xMax()
                     and strap.xMax() > box.xMin() and strap.yMax() > box.yMin()
                     for net in block.getNets() if net.isSpecial()
                     for swire in net.getSWires() for strap in swire.getWires()):
                faults.append(f"clock pin {name} lies on a {clock_layer} supply strap")
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in streams):
            continue
        stream_ports += 1
        if side != "south":
            faults.append(f"stream port {name} is on the {side} edge")
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms()] if net else []
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            faults.append(f"stream port {name} does not meet one buffer")
            continue
        buffer = loads[0].getInst()
        if buffer.getBBox().yMax() > strip_top:
            faults.append(f"buffer of {name} is not in the south strip")
        inner = buffer.findITerm("X" if bterm.getIoType() == "INPUT" else "A").getNet()
        diodes = [iterm for iterm in inner.getITerms() if iterm.getInst().getMaster().getName() == os.environ["PORT_DIODE"]
                  and iterm.getInst().getBBox().yMax() <= strip_top]
        pins = [iterm for iterm in inner.getITerms() if iterm.getInst() in partitions]
        if len(diodes) != 1:
            faults.append(f"stream port {name} has {len(diodes)} antenna diodes in the south strip")
        if len(pins) != 1:
            faults.append(f"stream port {name} reaches {len(pins)} partition pins")
        else:
            pin = pins[0].getBBox()
            if abs((pin.xMin() + pin.xMax()) / 2 - (box.xMin() + box.xMax()) / 2) > 1:
                faults.append(f"stream port {name} is not straight below its partition pin")
    lines.append(f"pins           south {edges['south']}, north {edges['north']}, east {edges['east']},"
                 f" west {edges['west']}; {stream_ports} stream ports")
    if edges["east"] or edges["west"]:
        faults.append("pins on the east or west edge")

    # TRACKS AND LANES
    reserved = db_tech.findLayer("Metal5")
    grid = block.findTrackGrid(reserved)
    origins = grid.getGridY() if grid else []
    if not origins or abs(um(origins[0]) - RESERVED_OFFSET) > 1e-6 or \
            any(abs(um(b - a) - BAND_PITCH / 4) > 1e-6 for a, b in zip(origins, origins[1:])):
        faults.append("Metal5 tracks are not at y = 0.21 + 0.42 n um")
    lanes = [obstruction for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer() == reserved]
    expected = int((um(die.yMax()) - RESERVED_OFFSET + KEEP_OUT) // BAND_PITCH) + 1
    lines.append(f"reserved lanes {len(lanes)} on Metal5 across the die, expected {expected}")
    if len(lanes) != expected or any(lane.getBBox().xMin() > die.xMin() or lane.getBBox().xMax() < die.xMax()
                                     for lane in lanes):
        faults.append("reserved lanes do not cover every reserved centreline across the die")

    # NORTH STRIP
    def is_cell(inst):
        master = inst.getMaster()
        return not master.isBlock() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))

    cells = [inst for inst in block.getInsts() if is_cell(inst)]
    north_cells = [inst for inst in cells if inst.getBBox().yMin() >= north_bottom]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in north_cells) / dbu**2
    rows = sum(row.getSiteCount() * row.getSite().getWidth() * row.getSite().getHeight()
               for row in block.getRows() if row.getBBox().yMin() >= north_bottom) / dbu**2
    strip_cells = [inst for inst in cells if inst.getBBox().yMax() <= strip_top]
    lines.append(f"north strip    {len(north_cells)} cells, {area:.0f} um2 in {rows:.0f} um2 of rows,"
                 f" {area / rows:.1%} utilization")
    lines.append(f"south strip    {len(strip_cells)} cells")
    stray = [inst.getName() for inst in strip_cells if not inst.getName().startswith("port_")]
    if stray:
        faults.append(f"{len(stray)} cells other than port cells in the south strip, such as {stray[0]}")
    between = [inst.getName() for inst in cells if inst.getBBox().yMax() > strip_top and inst.getBBox().yMin() < north_bottom]
    if between:
        faults.append(f"{len(between)} cells beside the partitions, such as {between[0]}")

    # GROUPS
    for index, inst in enumerate(partitions):
        prefix = os.environ["FP_GROUP_CELLS"].replace("{g}", str(index))
        box = inst.getBBox()
        members = [cell for cell in cells if cell.getName().startswith(prefix)]
        above = sum(1 for cell in members if box.xMin() <= (cell.getBBox().xMin() + cell.getBBox().xMax()) / 2 <= box.xMax())
        share = above / len(members) if members else 0.0
        lines.append(f"group          {prefix}* {above} of {len(members)} cells above {inst.getName()}, {share:.0%}")
        if share < GROUP_SHARE:
            faults.append(f"only {share:.0%} of {prefix}* stand above {inst.getName()}")

    # SCAN CHAINS
    # Each chain is traced from its input port through buffers, scan inputs
    # and flop outputs to its output port.
    def loads_of(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []

    def follow(net):
        """Scan-path loads of a net, looking through buffers."""
        found = []
        for iterm in loads_of(net):
            output = buffer_output(iterm)
            if output is not None:
                found += follow(output.getNet())
            elif iterm.getMTerm().getName() == "SCD" or iterm.getInst() in partitions:
                found.append(iterm)
        return found

    def reaches_port(net, port):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        return any(reaches_port(buffer_output(iterm).getNet(), port) for iterm in loads_of(net)
                   if buffer_output(iterm) is not None)

    avoid = os.environ["SCAN_AVOID_LAST"].split()
    top_bits = set()
    for entry in os.environ["SCAN_PORTS"].split():
        clock, span = entry.split(":")
        first, _, last = span.partition("-")
        for bit in range(int(first), int(last or first) + 1):
            top_bits.add(bit)
            port_in = block.findBTerm(f"{os.environ['SCAN_IN']}[{bit}]")
            port_out = f"{os.environ['SCAN_OUT']}[{bit}]"
            chain = []
            net = port_in.getNet()
            while True:
                nexts = [iterm for iterm in follow(net) if iterm.getInst() not in partitions]
                if len(nexts) != 1:
                    break
                flop = nexts[0].getInst()
                if flop in chain:
                    break
                chain.append(flop)
                net = flop.findITerm("Q").getNet()
            ends = bool(chain) and reaches_port(chain[-1].findITerm("Q").getNet(), port_out)
            last_name = chain[-1].getName() if chain else "none"
            lines.append(f"chain          {port_in.getName()} -> {port_out} on {clock}: {len(chain)} flops,"
                         f" ends at {last_name}")
            if not ends:
                faults.append(f"chain from {port_in.getName()} does not reach {port_out}")
            if any(fnmatch.fnmatchcase(last_name, pattern) for pattern in avoid):
                faults.append(f"chain from {port_in.getName()} ends on a synchroniser's first stage")
    partition_chains = 0
    for bterm in block.getBTerms():
        match = re.match(rf"{os.environ['SCAN_IN']}\[(\d+)\]$", bterm.getName())
        if match and int(match.group(1)) not in top_bits:
            pins = [iterm for iterm in follow(bterm.getNet()) if iterm.getInst() in partitions]
            if len(pins) == 1:
                partition_chains += 1
            else:
                faults.append(f"{bterm.getName()} does not reach one partition scan pin")
    lines.append(f"partition      {partition_chains} chains from the ports straight to the partitions")

    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"{len(faults)} faults")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
