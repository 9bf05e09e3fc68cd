import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

BAND_PITCH = 1.68
KEEP_OUT = 0.31
RESERVED_OFFSET = 0.21


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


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
    clock_name = os.environ["PIN_CLOCK"]
    clock_layer = db_tech.findLayer(os.environ["PIN_CLOCK_LAYER"])

    def um(value):
        return int(round(value * dbu))

    # GROUPS
    # Each group is a list of port patterns, taken in that order, with the
    # bits of a bus in ascending order from west to east.
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    taken = set()

    def collect(patterns):
        found = []
        for pattern in patterns.split():
            matched = sorted((name for name in ports if name not in taken
                              and fnmatch.fnmatchcase(name, pattern)), key=bit_key)
            if not matched:
                sys.exit(f"pins: {pattern} matches no port")
            taken.update(matched)
            found.extend(matched)
        return found

    taken.add(clock_name)
    south_west = collect(os.environ["PIN_SOUTH_WEST"])
    south_east = collect(os.environ["PIN_SOUTH_EAST"])
    north = collect(os.environ["PIN_NORTH"])
    left = sorted(set(ports) - taken, key=bit_key)
    if left:
        sys.exit(f"pins: no side for {' '.join(left)}")

    # EDGE PINS
    # Pins alternate between the two vertical layers, so neighbours on one
    # layer stand two pitches apart.
    centre = (die.xMin() + die.xMax()) / 2 / dbu
    rows = []

    def place_row(names, start, y):
        for index, name in enumerate(names):
            x = start + index * pitch
            layer = layers[index % len(layers)]
            design.evalTclString(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                f" -force_to_die_boundary")
            rows.append((name, layer, x, y))

    gap = float(os.environ["PIN_STREAM_GAP"])
    south_y = die.yMin() / dbu
    north_y = die.yMax() / dbu
    west_start = centre - gap / 2 - (len(south_west) - 1) * pitch
    place_row(south_west, west_start, south_y)
    place_row(south_east, centre + gap / 2, south_y)
    # The north row leaves a gap at the middle for the clock pin, so that no
    # Metal4 pin stands under it and its via stack can drop in place. With
    # the row through the middle, mclk stood over cfg_rdata[4] and kept a
    # short against the reserved lane below it (r08).
    clock_gap = float(os.environ["PIN_CLOCK_GAP"])
    north_west = north[:len(north) // 2]
    north_east = north[len(north) // 2:]
    place_row(north_west, centre - clock_gap / 2 - (len(north_west) - 1) * pitch, north_y)
    place_row(north_east, centre + clock_gap / 2, north_y)

    # CLOCK PIN
    # The north edge lies in the middle of a free Metal5 band. The pin takes
    # the lower half of that band inside the die, clear of the keep-out below.
    bterm = ports[clock_name]
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    top = die.yMax()
    lowest = RESERVED_OFFSET + KEEP_OUT
    while lowest + BAND_PITCH < top / dbu:
        lowest += BAND_PITCH
    bottom = um(lowest) + um(0.01)
    if bottom >= top:
        sys.exit("pins: the north edge is not above a free Metal5 lane")
    clock_width = float(os.environ["PIN_CLOCK_WIDTH"])
    clock_x = um(centre)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, clock_layer, clock_x - um(clock_width / 2), bottom, clock_x + um(clock_width / 2), top)
    bpin.setPlacementStatus("FIRM")
    rows.append((clock_name, clock_layer.getName(), centre, top / dbu))

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            bpin.setPlacementStatus("FIRM")

    lines = [f"{name:16s} {layer:8s} {x:9.3f} {y:9.3f}" for name, layer, x, y in rows]
    lines.append(f"clock pin      {clock_name} on {clock_layer.getName()} from y = {bottom / dbu:.3f} to {top / dbu:.3f} um")
    lines.append(f"south          {len(south_west)} west, {len(south_east)} east; north {len(north)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
