import colorsys
import re

import pya

# Renders the cells of a DEF coloured by unit, with the macros outlined and
# no wires, for the run records. Variables come from klayout's -rd options:
# layout_def, png, lefs, and depth (1 colours by the first name level, 2 by
# the first two, for the top's groups).
depth = int(globals().get("depth", "1"))


# SIZES
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))

text = open(layout_def).read()
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (units_match and die_match and components):
    raise SystemExit(f"floorplan_image: {layout_def} has no units, die area or components")
per_micron = int(units_match.group(1))
die = [int(value) for value in die_match.groups()]


# UNITS
# Cells outside any unit are grouped by the job the flow gave them.
def unit_of(name, master):
    name = name.replace("\\", "")
    if not master.startswith("sg13g2_"):
        return "macro"
    for prefix, unit in (("clkbuf", "clock tree"), ("clock_", "clock tree"), ("delaybuf", "clock tree"),
                         ("sram_clock", "clock tree"), ("hold", "repair"), ("place", "repair"),
                         ("rebuffer", "repair"), ("wire", "repair"), ("split", "repair"), ("input", "ports"),
                         ("output", "ports"), ("port_", "ports"), ("ANTENNA", "diodes"), ("FILLER", "fill"),
                         ("TAP", "fill"), ("PHY", "fill")):
        if name.startswith(prefix):
            return unit
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[: min(depth, len(parts) - 1)])
    return "glue"


boxes = {}
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components.group(1).split(";"):
    found = placed.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        raise SystemExit(f"floorplan_image: no LEF size for {master}")
    unit = unit_of(name, master)
    if unit == "fill":
        continue
    width, height = (round(size * per_micron) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes.setdefault(unit, []).append(pya.Box(int(x), int(y), int(x) + width, int(y) + height))
if not boxes:
    raise SystemExit(f"floorplan_image: no placed component in {layout_def}")

# DRAWING
image = pya.Layout()
image.dbu = 1.0 / per_micron
canvas = image.create_cell("floorplan")
canvas.shapes(image.layer(1000, 0)).insert(pya.Box(*die))
units = sorted(unit for unit in boxes if unit != "macro")
for number, unit in enumerate(units + ["macro"]):
    region = pya.Region()
    for box in boxes.get(unit, []):
        region.insert(box)
    canvas.shapes(image.layer(number + 1, 0)).insert(region.merged())

view = pya.LayoutView()
view.show_layout(image, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
legend = []
for number, unit in enumerate(units):
    red, green, blue = colorsys.hsv_to_rgb(number / max(1, len(units)), 0.65, 0.9)
    colour = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
    legend.append(f"{unit} #{colour:06x}")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source_layer in (f"{len(units) + 1}/0@1", "1000/0@1"):
    properties = pya.LayerPropertiesNode()
    properties.source = source_layer
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 600
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels")
print("units: " + ", ".join(legend))
