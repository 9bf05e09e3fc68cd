import argparse
import re
import sys


def open_layers(text, layers, source):
    """Takes the cover obstruction of the given layers out of an abstract
    LEF. The layer's pins stay, and the top can route and strap over the
    rest of it."""
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if obstructions is None:
        sys.exit(f"top_views: no OBS section in {source}")
    for name in layers:
        if re.search(rf"^\s*LAYER\s+{name}\s*;", obstructions.group(1), re.M) is None:
            sys.exit(f"top_views: {name} has no obstruction in {source}")
    kept = []
    layer = None
    for line in obstructions.group(1).splitlines(keepends=True):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        if layer not in layers:
            kept.append(line)
    return text[:obstructions.start(1)] + "".join(kept) + text[obstructions.end(1):], \
        f"opened {' '.join(layers)}, {len(kept)} obstruction lines kept"


# RESERVED LANES
def reserved_lanes(block, layer_name):
    """Centrelines of the lane obstructions that the flow draws on the
    reserved layer, each checked against the reserved track grid."""
    from rules import KEEP_OUT, RESERVED_EVERY, RESERVED_OFFSET, TRACK_PITCH_Y

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    offset = round(RESERVED_OFFSET * dbu)
    pitch = round(RESERVED_EVERY * TRACK_PITCH_Y * dbu)
    centres = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != layer_name:
            continue
        if box.xMin() > die.xMin() or box.xMax() < die.xMax() or box.getDY() > 2 * KEEP_OUT * dbu:
            continue
        centre = (box.yMin() + box.yMax()) // 2
        if (centre - offset) % pitch:
            sys.exit(f"top_views: lane at y = {centre / dbu} um is off the reserved grid")
        centres.append(centre)
    if not centres:
        sys.exit(f"top_views: no reserved lanes on {layer_name}")
    return sorted(centres), round(KEEP_OUT * dbu)


def open_lanes(text, block, layer_name, source):
    """Cuts a gap as wide as the keep-out along every reserved lane out of
    the layer's obstructions, so that the chip can route on the reserved
    tracks across the block."""
    centres, half = reserved_lanes(block, layer_name)
    dbu = block.getDbUnitsPerMicron()
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if obstructions is None:
        sys.exit(f"top_views: no OBS section in {source}")
    lines = []
    layer = None
    cut = 0
    for line in obstructions.group(1).splitlines(keepends=True):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if layer != layer_name or rect is None:
            lines.append(line)
            continue
        x_low, y_low, x_high, y_high = (round(float(value) * dbu) for value in rect.group(2, 3, 4, 5))
        for low, high in rect_bands(y_low, y_high, centres, half):
            lines.append(f"{rect.group(1)}RECT {x_low / dbu:g} {low / dbu:g} {x_high / dbu:g} {high / dbu:g} ;\n")
        cut += 1
    if cut == 0:
        sys.exit(f"top_views: {layer_name} has no obstruction in {source}")
    return text[:obstructions.start(1)] + "".join(lines) + text[obstructions.end(1):], \
        f"opened {len(centres)} lanes on {layer_name}, {2 * half / dbu:.2f} um wide at y = {centres[0] / dbu:g}" \
        f" + {(centres[1] - centres[0]) / dbu if len(centres) > 1 else 0:g} k um"


def rect_bands(low, high, centres, half):
    bands = []
    start = low
    for centre in centres:
        if centre + half <= start or centre - half >= high:
            continue
        if centre - half > start:
            bands.append((start, centre - half))
        start = max(start, centre + half)
    if start < high:
        bands.append((start, high))
    return bands


# ANTENNA DATA
def gate_area(mterm):
    # A cell pin may give its gate area at several layers. The antenna
    # checker takes the largest, and so does this.
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return sum(area for area, _ in mterm.getDiffArea())


def pin_antennas(block):
    """Gate and diffusion area on the net of every signal pin, summed over
    the net's cell terminals. A pin without a net, or a terminal without
    antenna data in its cell's LEF, is an error, and the pin's entry is
    None."""
    pins = {}
    errors = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        pins[name] = None
        if net is None:
            errors.append(f"pin {name} has no net in the database")
            continue
        layers = [box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not layers:
            errors.append(f"pin {name} has no shape in the database")
            continue
        gate = diff = 0.0
        terminals = 0
        bare = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            terminals += 1
            gate_here, diff_here = gate_area(mterm), diff_area(mterm)
            if gate_here == 0.0 and diff_here == 0.0:
                bare.append(f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})")
            gate += gate_here
            diff += diff_here
        if bare:
            errors.append(f"pin {name} reaches {', '.join(bare)} without antenna data")
            continue
        pins[name] = {"layer": layers[0], "gate": gate, "diff": diff, "terminals": terminals}
    return pins, errors


def area_text(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def add_antennas(text, block, source):
    """Writes the antenna data of every signal pin of the abstract into its
    PIN block, in the kit's own form. A pin whose net reaches no cell gets
    none, since no gate and no diffusion stand behind it."""
    pins, errors = pin_antennas(block)
    unconnected = []
    written = 0

    def rewrite(match):
        nonlocal written
        name, body = match.group(1), match.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            return match.group(0)
        if "ANTENNA" in body:
            errors.append(f"pin {name} of {source} has antenna data already")
            return match.group(0)
        if name not in pins:
            errors.append(f"pin {name} of {source} is not in the database")
            return match.group(0)
        pin = pins.pop(name)
        if pin is None:
            return match.group(0)
        if pin["terminals"] == 0:
            unconnected.append(name)
            return match.group(0)
        lines = []
        if pin["diff"] > 0.0:
            lines.append(f"    ANTENNADIFFAREA {area_text(pin['diff'])} LAYER {pin['layer']} ;\n")
        if pin["gate"] > 0.0:
            lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            lines.append(f"      ANTENNAGATEAREA {area_text(pin['gate'])} LAYER {pin['layer']} ;\n")
        if not lines:
            errors.append(f"pin {name} ends without antenna data")
        written += 1
        use = re.search(r"^\s*USE\s+\S+\s*;\n", body, re.M)
        at = use.end() if use else 0
        return f"  PIN {name}\n{body[:at]}{''.join(lines)}{body[at:]}  END {name}\n"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", rewrite, text, flags=re.S | re.M)
    for name in pins:
        errors.append(f"pin {name} is in the database but not in {source}")
    if errors:
        sys.exit("top_views: " + "\ntop_views: ".join(errors))
    note = f"antenna data on {written} signal pins"
    if unconnected:
        note += f", none on {len(unconnected)} pins without a cell behind them: {' '.join(unconnected)}"
    return text, note


def asynchronous_pins(text, pins, source):
    """write_timing_model turns the recovery and removal checks of a reset
    input into setup and hold. They are turned back, so that the reset stays
    an asynchronous input at the top, bounded by its own max delay."""
    for name in pins:
        match = re.search(rf'^(\s*)pin\("{re.escape(name)}"\)\s*\{{\n', text, re.M)
        if match is None:
            sys.exit(f"top_views: no pin {name} in {source}")
        indent = match.group(1)
        end = text.index(f"\n{indent}}}\n", match.end())
        body = text[match.end():end]
        if "setup_rising" not in body:
            sys.exit(f"top_views: pin {name} of {source} has no setup check")
        body = body.replace("setup_rising", "recovery_rising").replace("hold_rising", "removal_rising")
        text = text[:match.end()] + body + text[end:]
    return text, f"recovery and removal on {' '.join(pins)}"


def read_block(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"top_views: no block in {path}")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "lib"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--database", help="the level's database, for the antenna data and the lanes of a LEF")
    parser.add_argument("--open-layer", action="append", default=[])
    parser.add_argument("--open-lanes", help="the reserved layer, whose lanes a LEF leaves open")
    parser.add_argument("--async-pin", action="append", default=[])
    args = parser.parse_args()

    text = open(args.input).read()
    notes = []
    if args.kind == "lef":
        if args.database is None:
            sys.exit("top_views: a LEF needs --database")
        block = read_block(args.database)
        if args.open_layer:
            text, note = open_layers(text, args.open_layer, args.input)
            notes.append(note)
        if args.open_lanes:
            text, note = open_lanes(text, block, args.open_lanes, args.input)
            notes.append(note)
        text, note = add_antennas(text, block, args.input)
        notes.append(note)
    else:
        text, note = asynchronous_pins(text, args.async_pin, args.input)
        notes.append(note)
    with open(args.output, "w") as output:
        output.write(text)
    print("\n".join(notes))


if __name__ == "__main__":
    main()
