import json
import re
import sys

# Sums cells, flops, clock gates, ties, buffers and macros of Yosys's stat,
# with each cell's area from its Liberty. Hardened partitions, named by
# --blackbox=NAME, are counted without an area.
stat = json.load(open(sys.argv[1]))
blackboxes = [item.split("=", 1)[1] for item in sys.argv[2:] if item.startswith("--blackbox=")]
areas = {name: 0.0 for name in blackboxes}
for path in [item for item in sys.argv[2:] if not item.startswith("--")]:
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)", text, re.S):
        areas.setdefault(match.group(1), float(match.group(3)))
modules = list(stat["modules"].values())
if len(modules) != 1:
    sys.exit("synth_report: expected one flat module")
counts = modules[0]["num_cells_by_type"]
missing = [name for name in counts if name not in areas]
if missing:
    sys.exit(f"synth_report: no area for {' '.join(missing)}")

groups = [
    ("partitions", lambda name: name in blackboxes),
    ("macros", lambda name: name.startswith("RM_")),
    ("flops", lambda name: re.match(r"sg13g2_s?df", name)),
    ("clock gates", lambda name: "lgcp" in name),
    ("ties", lambda name: "tie" in name),
    ("buffers", lambda name: name.startswith("sg13g2_buf_")),
    ("cells", lambda name: not name.startswith("RM_") and name not in blackboxes),
]
print(f"{'group':12s} {'count':>7s} {'area um2':>11s}")
for label, test in groups:
    if label == "partitions" and not blackboxes:
        continue
    names = [name for name in counts if test(name)]
    number = sum(counts[name] for name in names)
    area = sum(counts[name] * areas[name] for name in names)
    print(f"{label:12s} {number:7d} {area:11.1f}")
