import argparse
import re
import sys

# Takes the cover obstruction of the given layers out of an abstract LEF. The
# layer's pins stay, and the top can route and strap over the rest of it.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--open-layer", action="append", default=[])
    args = parser.parse_args()

    text = open(args.input).read()
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if obstructions is None:
        sys.exit(f"top_abstract: no OBS section in {args.input}")
    kept = []
    layer = None
    for line in obstructions.group(1).splitlines(keepends=True):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        if layer not in args.open_layer:
            kept.append(line)
    for name in args.open_layer:
        if re.search(rf"^\s*LAYER\s+{name}\s*;", obstructions.group(1), re.M) is None:
            sys.exit(f"top_abstract: {name} has no obstruction in {args.input}")
    body = "".join(kept)
    text = text[:obstructions.start(1)] + body + text[obstructions.end(1):]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"opened {' '.join(args.open_layer)}, {len(kept)} obstruction lines kept")


if __name__ == "__main__":
    main()
