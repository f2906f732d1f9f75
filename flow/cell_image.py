#!/usr/bin/env python3
# ============================================================================
# cell_image.py
# Picture of the cells whose names match a pattern
# ============================================================================

import argparse
import fnmatch
import glob
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pattern", default="spare_*")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--names", help="file of instance names drawn as used, each with a frame")
parser.add_argument("--frame", type=float, default=3.0, help="half size of a used cell's frame in um")
arguments = parser.parse_args()

used = set()
if arguments.names:
    with open(arguments.names) as file:
        used = {line.split()[0] for line in file if line.strip() and not line.startswith("#")}
    if not used:
        raise SystemExit(f"cell_image: {arguments.names} names no instance")

# Cell sizes
sizes = {}
for pattern in arguments.lef:
    for path in glob.glob(pattern):
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))

# Placed cells of the DEF
with open(arguments.def_file) as file:
    text = file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("cells")
kinds = ["die", "macro", "cell", "fill", "new", "used", "frame"]
layers = {name: layout.layer(index, 0) for index, name in enumerate(kinds, 1)}
top.shapes(layers["die"]).insert(db.Box(*die))
found = 0
used_found = set()
for entry in section.split(";"):
    match = placement.match(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    name = name.replace("\\", "")
    if name in used:
        kind = "used"
        used_found.add(name)
        half = round(arguments.frame * units)
        centre = box.center()
        frame = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layers["frame"]).insert(frame)
    elif fnmatch.fnmatch(name, arguments.pattern):
        kind = "new"
        found += 1
    elif master.startswith("fakeram"):
        kind = "macro"
    elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
        kind = "fill"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)
if found == 0 and not used:
    raise SystemExit(f"cell_image: no cell matches {arguments.pattern}")
if used - used_found:
    raise SystemExit(f"cell_image: not placed in the DEF: {' '.join(sorted(used - used_found))}")

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colours = {"die": 0x000000, "macro": 0x9fb7d0, "cell": 0xc8c8c8, "fill": 0xeeeeee, "new": 0xf5a623,
           "used": 0xd0021b, "frame": 0xd0021b}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("new", "cell", "macro", "used") else 1
    if name == "frame":
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.output, arguments.width, height)
print(f"cell_image: {found} cells of {arguments.pattern} and {len(used_found)} used cells drawn in {arguments.output}")
