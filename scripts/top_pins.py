import argparse
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

from pins import BAND_PITCH, KEEP_OUT, RESERVED_OFFSET, bit_key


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
    db_tech = design.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layers = os.environ["PIN_LAYERS"].split()
    pitch = float(os.environ["PIN_PITCH"])
    clocks = os.environ["PIN_CLOCKS"].split()
    clock_layer = db_tech.findLayer(os.environ["PIN_CLOCK_LAYER"])

    def um(value):
        return int(round(value * dbu))

    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    rows = []

    def place(name, layer, x, y):
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
            f" -force_to_die_boundary")
        rows.append((name, layer, x, y))

    # PARTITION PORTS
    # A port whose net meets exactly one partition pin stands straight across
    # from that pin, on the same layer and on the edge that the pin faces.
    # The streams and the partitions' scan chains are such.
    taken = set()
    for name, bterm in ports.items():
        net = bterm.getNet()
        if net is None or name in clocks:
            continue
        iterms = [iterm for iterm in net.getITerms()
                  if iterm.getInst().getMaster().getName() == os.environ["PARTITION"]]
        if len(iterms) != 1:
            continue
        pin = iterms[0].getBBox()
        inst_box = iterms[0].getInst().getBBox()
        x = (pin.xMin() + pin.xMax()) / 2 / dbu
        if pin.yMin() == inst_box.yMin():
            y = die.yMin() / dbu
        elif pin.yMax() == inst_box.yMax():
            y = die.yMax() / dbu
        else:
            sys.exit(f"pins: partition pin of {name} is on neither the south nor the north edge")
        layer = None
        for mpin in iterms[0].getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer().getName()
        place(name, layer, x, y)
        taken.add(name)

    # NORTH ROW
    # The other ports stand in one row around the middle of the north edge,
    # in the order of the patterns, and alternate between the two layers.
    taken.update(clocks)
    north = []
    for pattern in os.environ["PIN_NORTH"].split():
        matched = sorted((name for name in ports if name not in taken and fnmatch.fnmatchcase(name, pattern)),
                         key=bit_key)
        if not matched:
            sys.exit(f"pins: {pattern} matches no port")
        taken.update(matched)
        north.extend(matched)
    left = sorted(set(ports) - taken, key=bit_key)
    if left:
        sys.exit(f"pins: no side for {' '.join(left)}")
    centre = (die.xMin() + die.xMax()) / 2 / dbu
    start = centre - (len(north) - 1) * pitch / 2
    for index, name in enumerate(north):
        place(name, layers[index % len(layers)], start + index * pitch, die.yMax() / dbu)

    # CLOCK PINS
    # On Metal5 the north edge lies in the middle of a free band, and each
    # clock pin takes the lower half of that band inside the die, clear of
    # the keep-out below. On TopMetal1 each pin stands at the north edge in
    # the channel between the middle partitions, clear of the supply straps,
    # so that the clock port nets take the trunk rule to their pins.
    top = die.yMax()
    width = float(os.environ["PIN_CLOCK_WIDTH"])
    spacing = float(os.environ["PIN_CLOCK_SPACING"])
    if clock_layer.getName() == "Metal5":
        lowest = RESERVED_OFFSET + KEEP_OUT
        while lowest + BAND_PITCH < top / dbu:
            lowest += BAND_PITCH
        bottom = um(lowest) + um(0.01)
        if bottom >= top:
            sys.exit("pins: the north edge is not above a free Metal5 lane")
    else:
        bottom = top - um(float(os.environ["PIN_CLOCK_HEIGHT"]))
    for index, name in enumerate(clocks):
        bterm = ports[name]
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        x = um(centre + index * spacing)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, clock_layer, x - um(width / 2), bottom, x + um(width / 2), top)
        rows.append((name, clock_layer.getName(), x / dbu, top / dbu))

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            bpin.setPlacementStatus("FIRM")

    edges = {"south": 0, "north": 0}
    for name, layer, x, y in rows:
        edges["south" if y == die.yMin() / dbu else "north"] += 1
    lines = [f"{name:16s} {layer:9s} {x:9.3f} {y:9.3f}" for name, layer, x, y in rows]
    lines.append(f"clock pins     {' '.join(clocks)} on {clock_layer.getName()} from y = {bottom / dbu:.3f}"
                 f" to {top / dbu:.3f} um")
    lines.append(f"edges          south {edges['south']}, north {edges['north']}, east 0, west 0")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
