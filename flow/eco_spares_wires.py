# ============================================================================
# eco_spares_wires.py
# New wires of the edited nets taken into the edited database
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]

with open(os.path.join(build_dir, "eco_nets.txt")) as file:
    edited = file.read().split()
neighbour_file = os.path.join(build_dir, "eco_neighbours.txt")
neighbours = []
if os.path.exists(neighbour_file):
    with open(neighbour_file) as file:
        neighbours = sorted(set(file.read().split()) - set(edited))

# ----------------------------------------------------------------------------
# Routed DEF of the scratch session
# ----------------------------------------------------------------------------

def def_entries(path, section):
    """Entries of a DEF section by name, each as its list of tokens."""
    entries = {}
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            tokens = line.split()
            if current is None:
                if not tokens:
                    continue
                if tokens[0] != "-":
                    sys.exit(f"eco_spares_wires: unread line in {section}: {line.strip()}")
                current = tokens
            else:
                current.extend(tokens)
            if current and current[-1] == ";":
                entries[current[1].replace("\\", "")] = current[:-1]
                current = None
    if not inside:
        sys.exit(f"eco_spares_wires: {path} has no {section} section")
    return entries


routed = def_entries(os.path.join(build_dir, "eco_routed.def"), "NETS")

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(build_dir, "eco_edit.odb"))
block = design.getBlock()
db_tech = block.getTech()

# Vias that the router defined in the scratch block are made in this one
scratch_vias = def_entries(os.path.join(build_dir, "eco_routed.def"), "VIAS")


def find_via(name):
    via = db_tech.findVia(name)
    if via is not None:
        return via, True
    via = block.findVia(name)
    if via is not None:
        return via, False
    sys.exit(f"eco_spares_wires: via {name} is neither in the technology nor in the block"
             + (" (the scratch block defines it)" if name in scratch_vias else ""))


# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The encoder takes the DEF's paths as the DEF reader does: each NEW starts
# a path on its layer, a point may repeat a coordinate with *, a via moves
# the path to its other layer, and RECT adds a patch at the last point
def encode(net, tokens):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    start = None
    for keyword in ("ROUTED", "FIXED", "COVER"):
        if keyword in tokens:
            start = tokens.index(keyword)
            break
    if start is None:
        return 0
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    wire_type = tokens[start]
    index = start + 1
    last = None
    shapes = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW" or index == start + 1:
            if token == "NEW":
                index += 1
            layer = db_tech.findLayer(tokens[index])
            if layer is None:
                sys.exit(f"eco_spares_wires: unknown layer {tokens[index]} on {net.getName()}")
            encoder.newPath(layer, wire_type)
            last = None
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                sys.exit(f"eco_spares_wires: unread point on {net.getName()}: {' '.join(values)}")
            last = (x, y)
            points.append(last)
            shapes += 1
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:end]]
            encoder.addRect(*values)
            shapes += 1
            index = end + 1
            continue
        if token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"eco_spares_wires: {token} on {net.getName()} is not handled")
        via, is_tech = find_via(token)
        if is_tech:
            encoder.addTechVia(via)
        else:
            encoder.addVia(via)
        shapes += 1
        index += 1
    encoder.end()
    return shapes


points = []
total = 0
for name in edited + neighbours:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_spares_wires: net {name} is not in the edited database")
    if name not in routed:
        sys.exit(f"eco_spares_wires: net {name} is not in the routed DEF")
    shapes = encode(net, routed[name])
    total += shapes
    print(f"eco_spares_wires: {name} {shapes} shapes")

print(f"eco_spares_wires: {len(edited)} edited nets and {len(neighbours)} neighbours, {total} shapes")
design.writeDb(os.path.join(build_dir, "6_1_fill.odb"))

# ----------------------------------------------------------------------------
# Check against the regular wires
# ----------------------------------------------------------------------------

# The scratch router saw its neighbours only as special wiring and does not
# judge every rule against it (corner spacing, for one), so the new wires
# are checked here among the design's regular wires. Markers on an edited
# net become blockages of the next round.
margin = 2 * block.getDbUnitsPerMicron()
if not points:
    sys.exit("eco_spares_wires: no edited net has a wire")
region = [min(x for x, y in points) - margin, min(y for x, y in points) - margin,
          max(x for x, y in points) + margin, max(y for x, y in points) + margin]
report = os.path.join(build_dir, "reports", "eco_check_drc.rpt")
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in region)}}} "
                     f"-output_file {report} -marker_name eco_check")
if not os.path.exists(report):
    sys.exit("eco_spares_wires: the rule check wrote no report")

units = block.getDbUnitsPerMicron()
markers = []
count = 0
with open(report) as file:
    entries = file.read().split("violation type:")[1:]
for entry in entries:
    count += 1
    lines = [line.strip() for line in entry.strip().split("\n")]
    sources = lines[1].split(":", 1)[1].split() if lines[1].startswith("srcs:") else []
    nets = [source[4:] for source in sources if source.startswith("net:")]
    match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
    if not match:
        sys.exit(f"eco_spares_wires: unread marker: {lines[0]}")
    if not set(nets) & (set(edited) | set(neighbours)):
        continue
    x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups()[:4])
    markers.append(f"{match.group(5)} {x1} {y1} {x2} {y2} {lines[0].replace(' ', '_')} {' '.join(nets)}")

with open(os.path.join(build_dir, "eco_markers.txt"), "w") as file:
    for marker in markers:
        file.write(marker + "\n")
print(f"eco_spares_wires: {count} markers in the region {' '.join(str(value / units) for value in region)} um, "
      f"{len(markers)} on edited nets")
for marker in markers:
    print(f"eco_spares_wires: marker {marker}")
