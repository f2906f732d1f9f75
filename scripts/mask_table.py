#!/usr/bin/env python3
# ============================================================================
# mask_table.py
# Layer-by-layer mask comparison of two GDS files
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--allowed", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="cuitzeo_mnc")
parser.add_argument("--mode", choices=["deep", "flat"], default="deep")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--list-limit", type=int, default=50)
args = parser.parse_args()

start = time.time()


def cannot_run(message):
    print(f"mask_table: ERROR {message}", flush=True)
    print("CHECK mask_table: FAIL (the comparison could not run)", flush=True)
    sys.exit(2)


# A crash must leave the FAIL line as well as the traceback
def report_crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    cannot_run(f"{kind.__name__}: {value}")


sys.excepthook = report_crash


# ----------------------------------------------------------------------------
# Layer names from the platform
# ----------------------------------------------------------------------------

# The GDS writer reads the DEF through asap7.lyt, so its LEF/DEF layer map
# gives the routing names. The .lyp names the cell library's own layers.
if "FLOW_HOME" not in os.environ:
    cannot_run("FLOW_HOME is not set")
technology_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
if not os.path.isfile(technology_file):
    cannot_run(f"no technology file {technology_file}")

technology = kdb.Technology()
technology.load(technology_file)
load_options = technology.load_layout_options
lefdef_config = load_options.lefdef_config
layer_map = lefdef_config.layer_map

names = {}
for line in layer_map.to_string().splitlines():
    match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
    if not match:
        cannot_run(f"unparsed layer map line '{line}' in {technology_file}")
    names[(int(match.group(2)), int(match.group(3)))] = match.group(1)

properties_file = os.path.join(os.path.dirname(technology_file), technology.layer_properties_file)
try:
    properties_root = ElementTree.parse(properties_file).getroot()
except (OSError, ElementTree.ParseError) as error:
    cannot_run(f"cannot read layer properties {properties_file}: {error}")
display_names = {}
for entry in properties_root.iter("properties"):
    source = entry.findtext("source") or ""
    label = entry.findtext("name") or ""
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
    if match:
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", label).strip()
        display_names[(int(match.group(1)), int(match.group(2)))] = label

if not any(re.fullmatch(r"M\d", name) for name in names.values()):
    cannot_run(f"the layer map of {technology_file} names no metal layer")

# ----------------------------------------------------------------------------
# Stack positions
# ----------------------------------------------------------------------------

# Every datatype of a metal's GDS layer number (pin, label) sits at that
# metal's level n, and via Vn sits at n + 0.5. V0 and the front-end layers
# belong to the cells and have no level.
level_of_number = {}
for (number, datatype), name in names.items():
    match = re.fullmatch(r"M(\d)", name)
    if match:
        level_of_number[number] = float(match.group(1))
    match = re.fullmatch(r"V(\d)", name)
    if match and int(match.group(1)) >= 1:
        level_of_number[number] = int(match.group(1)) + 0.5


def layer_name(key):
    if key in names:
        return names[key]
    if key in display_names:
        return display_names[key].replace(" ", "_")
    return f"{key[0]}/{key[1]}"


def level_label(level):
    if level is None:
        return "base"
    if level == int(level):
        return f"M{int(level)}"
    return f"V{int(level)}"


# ----------------------------------------------------------------------------
# Allowed layers
# ----------------------------------------------------------------------------

known = {}
for key in set(names) | set(display_names):
    known[layer_name(key)] = key
allowed = set()
for entry in [item.strip() for item in args.allowed.split(",") if item.strip()]:
    match = re.fullmatch(r"(\d+)/(\d+)", entry)
    if match:
        allowed.add((int(match.group(1)), int(match.group(2))))
    elif entry in known:
        allowed.add(known[entry])
    else:
        cannot_run(f"allowed layer '{entry}' is not in the layer map")

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        cannot_run(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        cannot_run(f"{path} has top cells {tops}, expected exactly {args.top}")
    return layout


for path in (args.old, args.new):
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")
old_layout = read_layout(args.old)
new_layout = read_layout(args.new)
if old_layout.dbu != new_layout.dbu:
    cannot_run(f"database units differ ({old_layout.dbu} and {new_layout.dbu})")
dbu = old_layout.dbu
old_top = old_layout.cell(args.top)
new_top = new_layout.cell(args.top)
print(f"mask_table: read {args.old} and {args.new} in {time.time() - start:.1f} s")

# ----------------------------------------------------------------------------
# Layer comparison
# ----------------------------------------------------------------------------

keys = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def stack_rank(key):
    return (level_of_number.get(key[0], -1.0), key)


store = kdb.DeepShapeStore()
store.threads = args.threads


# Shape counts come from the hierarchy, each cell's shapes times its flat
# instance count, because the deep store splits large polygons and its own
# count would not match the file
def flat_multiplicity(layout, top):
    multiplicity = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if multiplicity[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] += multiplicity[index] * instance.size()
    return multiplicity


old_multiplicity = flat_multiplicity(old_layout, old_top)
new_multiplicity = flat_multiplicity(new_layout, new_top)


def shape_count(layout, multiplicity, key):
    index = layout.layer(key[0], key[1])
    return sum(layout.cell(cell).shapes(index).size() * count for cell, count in multiplicity.items() if count)


def layer_shapes(layout, top, key):
    index = layout.layer(key[0], key[1])
    if args.mode == "deep":
        region = kdb.Region(top.begin_shapes_rec(index), store)
    else:
        region = kdb.Region(top.begin_shapes_rec(index))
    text_iterator = top.begin_shapes_rec(index)
    text_iterator.shape_flags = kdb.Shapes.STexts
    texts = collections.Counter()
    for text in kdb.Texts(text_iterator).each():
        texts[(text.string, text.x, text.y)] += 1
    return region, texts


rows = []
for key in sorted(keys, key=stack_rank):
    layer_start = time.time()
    old_region, old_texts = layer_shapes(old_layout, old_top, key)
    new_region, new_texts = layer_shapes(new_layout, new_top, key)
    old_count = shape_count(old_layout, old_multiplicity, key)
    new_count = shape_count(new_layout, new_multiplicity, key)
    difference = old_region ^ new_region
    xor_area = difference.area() * dbu * dbu
    text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    identical = difference.is_empty() and text_changes == 0
    level = level_of_number.get(key[0])
    rows.append({
        "layer": f"{key[0]}/{key[1]}",
        "name": layer_name(key),
        "level": level,
        "old": old_count,
        "new": new_count,
        "identical": identical,
        "xor_area": xor_area,
        "text_changes": text_changes,
        "allowed": key in allowed,
    })
    status = "identical" if identical else "differs"
    detail = f"xor {xor_area:.6f} um2" if not identical else ""
    if text_changes:
        detail += f", {text_changes} label differences"
    if identical and old_count != new_count:
        detail = "same geometry, shape counts differ"
    layer = f"{key[0]}/{key[1]}"
    print(f"MASK {layer_name(key):<16} {layer:<7} {status:<9} "
          f"old {old_count:>8} new {new_count:>8} {detail} ({time.time() - layer_start:.1f} s)", flush=True)
    del old_region, new_region, difference

# ----------------------------------------------------------------------------
# Placed instances
# ----------------------------------------------------------------------------

# Via cells of the DEF reader are routing, so they are compared as layer
# geometry. Everything else placed in the top cell must stay as it was.
def is_routing_via(cell):
    if not cell.name.startswith("VIA_"):
        return False
    layout = cell.layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in level_of_number and not cell.bbox_per_layer(index).empty():
            return False
    return True


# Placements are keyed in database units, so a move of one unit counts.
# The text in microns is for the report only.
placement_text = {}


def placed_instances(layout, top):
    instances = collections.defaultdict(list)
    vias = 0
    routing = {cell.cell_index(): is_routing_via(cell) for cell in layout.each_cell()}
    for instance in top.each_inst():
        if routing[instance.cell_index]:
            vias += 1
            continue
        placement = instance.cplx_trans
        where = placement.to_s()
        text = f"{where.split()[0]} ({placement.disp.x * dbu:.5f}, {placement.disp.y * dbu:.5f})"
        if placement.mag != 1:
            text += f" *{placement.mag:g}"
        if instance.is_regular_array():
            where += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
            text += f" array {instance.na}x{instance.nb}"
        placement_text[(instance.cell.name, where)] = text
        name = instance.property(1)
        instances[(instance.cell.name, where)].append("" if name is None else str(name))
    return instances, vias


old_instances, old_vias = placed_instances(old_layout, old_top)
new_instances, new_vias = placed_instances(new_layout, new_top)
old_total = sum(len(value) for value in old_instances.values())
new_total = sum(len(value) for value in new_instances.values())
print(f"INSTANCES placed old {old_total} new {new_total}, routing vias old {old_vias} new {new_vias}")


# The sets are compared on cell, placement and orientation alone. Instance
# names only pair a removed instance with an added one, so a rename in place
# is no change.
def surplus(places, others, place):
    extra = len(places.get(place, [])) - len(others.get(place, []))
    if extra <= 0:
        return []
    own_names = collections.Counter(places[place])
    other_names = collections.Counter(others.get(place, []))
    chosen = list((own_names - other_names).elements()) + list(own_names.elements())
    return chosen[:extra]


removed = []
added = []
for place in set(old_instances) | set(new_instances):
    removed += [(name, place) for name in surplus(old_instances, new_instances, place)]
    added += [(name, place) for name in surplus(new_instances, old_instances, place)]

added_by_name = collections.defaultdict(list)
for name, place in added:
    added_by_name[name].append(place)
changes = []
for name, place in sorted(removed):
    if name and added_by_name.get(name):
        new_place = added_by_name[name].pop(0)
        kind = "moved" if new_place[0] == place[0] else "changed"
        changes.append(f"INSTANCE {kind} {name} {place[0]} {placement_text[place]} -> "
                       f"{new_place[0]} {placement_text[new_place]}")
    else:
        changes.append(f"INSTANCE removed {name or '-'} {place[0]} {placement_text[place]}")
for name, places in sorted(added_by_name.items()):
    for place in places:
        changes.append(f"INSTANCE added {name or '-'} {place[0]} {placement_text[place]}")
for line in changes[:args.list_limit]:
    print(line)
if len(changes) > args.list_limit:
    print(f"INSTANCE ... {len(changes) - args.list_limit} more changes not listed")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

differing = [row for row in rows if not row["identical"]]
changed_levels = [math.ceil(row["level"]) for row in differing if row["level"] is not None]
lowest_metal = min(changed_levels) if changed_levels else None

# The via directly under the lowest changed metal belongs to the change,
# because a new wire lands on an unchanged metal below through a new via.
# Base layers lie below every metal, so they never may change.
failures = []
for row in differing:
    reasons = []
    if not row["allowed"]:
        reasons.append("not in the allowed list")
    if row["level"] is None:
        reasons.append("a base layer below the routing")
    elif row["level"] < lowest_metal - 0.5:
        reasons.append(f"below the lowest changed metal M{lowest_metal}")
    if reasons:
        failures.append(f"{row['name']} {row['layer']} differs ({', '.join(reasons)})")
if changes:
    failures.append(f"{len(changes)} placed instances differ")

print("MASK differing layers: " + (" ".join(row["name"] for row in differing) or "none"))
print("MASK lowest changed metal: " + (f"M{lowest_metal}" if lowest_metal else "none"))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

columns = ["layer", "name", "level", "old_shapes", "new_shapes", "status", "xor_um2", "label_differences", "allowed"]
try:
    with open(args.out, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join([
                row["layer"],
                row["name"],
                level_label(row["level"]),
                str(row["old"]),
                str(row["new"]),
                "identical" if row["identical"] else "differs",
                f"{row['xor_area']:.6f}",
                str(row["text_changes"]),
                "yes" if row["allowed"] else "no",
            ]) + "\n")
except OSError as error:
    cannot_run(f"cannot write {args.out}: {error}")
print(f"mask_table: {args.out}, {len(rows)} layers, {time.time() - start:.1f} s")

for failure in failures:
    print(f"mask_table: FAIL {failure}")
if failures:
    print(f"CHECK mask_table: FAIL ({len(failures)} faults)")
    sys.exit(1)
print("CHECK mask_table: PASS")
