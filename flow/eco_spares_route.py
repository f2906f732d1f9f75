# ============================================================================
# eco_spares_route.py
# Routing of the edited nets with every other wire held
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
bottom_layer = os.environ.get("ECO_BOTTOM_LAYER", "M2")
top_layer = os.environ.get("ECO_TOP_LAYER", "M5")
end_iteration = os.environ.get("ECO_ROUTE_END_ITERATION", "30")

tech = Tech()
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for flavour in ("L", "R", "SL"):
    tech.readLef(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeram_256x64", "fakeram7_64x256"):
    tech.readLef(os.path.join(lef_dir, f"{macro}.lef"))

# A scratch session from the DEF, since the conversion below crashed on a
# database read from the .odb
design = Design(tech)
design.readDef(os.path.join(build_dir, "eco_edit.def"))
block = design.getBlock()

with open(os.path.join(build_dir, "eco_nets.txt")) as file:
    edited = set(file.read().split())

# Neighbours that the rule check of an earlier round found too close to a
# new route stay regular with their wires, so that the router judges every
# rule against them and may move them
neighbour_file = os.path.join(build_dir, "eco_neighbours.txt")
neighbours = set()
if os.path.exists(neighbour_file):
    with open(neighbour_file) as file:
        neighbours = set(file.read().split()) - edited

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves neighbours of a new route even where their wires are
# FIXED, so every other routed net becomes a special net with its shapes as
# special wires, which the router leaves alone
held = 0
held_shapes = 0
cleared = 0
found = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if name in edited:
        found.add(name)
        if wire is not None:
            odb.dbWire_destroy(wire)
            cleared += 1
        continue
    if name in neighbours:
        found.add(name)
        continue
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

# Markers of earlier rounds on edited nets alone, widened by a track, are
# blocked for the new routes
blockage_margin = 40
blockages = 0
blockage_file = os.path.join(build_dir, "eco_blockages.txt")
if os.path.exists(blockage_file):
    with open(blockage_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            layer = block.getTech().findLayer(words[0])
            if layer is None:
                sys.exit(f"eco_spares_route: unknown layer in {line.strip()}")
            x1, y1, x2, y2 = (int(value) for value in words[1:5])
            odb.dbObstruction_create(block, layer, x1 - blockage_margin, y1 - blockage_margin,
                                     x2 + blockage_margin, y2 + blockage_margin)
            blockages += 1
print(f"eco_spares_route: {blockages} blockages from earlier rounds")

missing = sorted((edited | neighbours) - found)
if missing:
    sys.exit(f"eco_spares_route: nets not in the DEF: {' '.join(missing)}")
print(f"eco_spares_route: {held} nets held as special wiring ({held_shapes} shapes), "
      f"{cleared} edited nets cleared, {len(neighbours)} neighbours kept regular")

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the edited nets and their listed neighbours are regular now, so only
# they are routed, and only on the layers of the plan
report_dir = os.path.join(build_dir, "reports")
os.makedirs(report_dir, exist_ok=True)
commands = f"""
set_routing_layers -signal {bottom_layer}-{top_layer}
global_route -congestion_report_file {report_dir}/eco_congestion.rpt -verbose
detailed_route \\
  -output_drc {report_dir}/eco_route_drc.rpt \\
  -droute_end_iter {end_iteration} \\
  -verbose 1
write_def {build_dir}/eco_routed.def
"""
routed_def = os.path.join(build_dir, "eco_routed.def")
if os.path.exists(routed_def):
    os.remove(routed_def)
design.evalTclString(commands)
if not os.path.exists(routed_def):
    sys.exit("eco_spares_route: routing stopped before the routed DEF was written")

violations = 0
with open(os.path.join(report_dir, "eco_route_drc.rpt")) as file:
    for line in file:
        if line.startswith("violation type"):
            violations += 1
print(f"eco_spares_route: {violations} violations")
if violations:
    sys.exit(1)
