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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "lib"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--open-layer", action="append", default=[])
    parser.add_argument("--async-pin", action="append", default=[])
    args = parser.parse_args()

    text = open(args.input).read()
    if args.kind == "lef":
        text, note = open_layers(text, args.open_layer, args.input)
    else:
        text, note = asynchronous_pins(text, args.async_pin, args.input)
    with open(args.output, "w") as output:
        output.write(text)
    print(note)


if __name__ == "__main__":
    main()
