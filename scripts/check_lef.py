#!/usr/bin/env python3
# ============================================================================
# check_lef.py
# Abstract LEF read back against the final DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ROUTING_LAYER = re.compile(r"M\d+$")


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)
        print(f"FAIL: {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path):
    lef = {"pins": {}, "obstructions": defaultdict(list), "units": None}
    pin = None
    layer = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DATABASE" and words[1] == "MICRONS":
                lef["units"] = int(float(words[2]))
            elif keyword == "MACRO":
                lef["name"] = words[1]
            elif keyword == "SIZE" and section is None:
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "shapes": [], "direction": None, "use": "SIGNAL"}
                lef["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    lef["obstructions"][layer].append(rect)
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
                section = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
    if lef["units"] is None or "size" not in lef:
        raise ValueError(f"{path}: no UNITS or SIZE")
    scale = lef["units"]
    lef["size"] = tuple(round(value * scale) for value in lef["size"])
    for pin in lef["pins"].values():
        pin["shapes"] = [(layer, tuple(round(value * scale) for value in rect)) for layer, rect in pin["shapes"]]
    lef["obstructions"] = {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                           for layer, rects in lef["obstructions"].items()}
    return lef


def read_def(path):
    design = {"pins": {}, "rows": [], "extent": {}}
    section = None
    pin = None
    pending = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

    def extend(layer, x, y, margin_x, margin_y):
        low_x, low_y, high_x, high_y = design["extent"].get(layer, (x, y, x, y))
        design["extent"][layer] = (min(low_x, x - margin_x), min(low_y, y - margin_y),
                                   max(high_x, x + margin_x), max(high_y, y + margin_y))

    def route(text, special):
        # Wire centre lines. A special wire is widened across its run only,
        # since its ends are flush with its end points.
        words = text.split()
        if not words or not ROUTING_LAYER.match(words[0]):
            return
        layer = words[0]
        margin = 0
        if special and len(words) > 1 and words[1].isdigit():
            margin = int(words[1]) // 2
        last_x = last_y = None
        for x, y in point.findall(text):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            if last_x is None:
                extend(layer, x, y, 0, 0)
            elif y == last_y:
                extend(layer, x, y, 0, margin)
                extend(layer, last_x, y, 0, margin)
            else:
                extend(layer, x, y, margin, 0)
                extend(layer, x, last_y, margin, 0)
            last_x, last_y = x, y

    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DESIGN "):
                design["name"] = stripped.split()[1]
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = tuple(values[:4])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, y))
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("END PINS"):
                section = None
            elif stripped.startswith("SPECIALNETS "):
                section = "special"
            elif stripped.startswith("END SPECIALNETS"):
                section = None
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
            elif section == "pins":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pin = {"name": words[1], "ports": [], "direction": None, "use": "SIGNAL"}
                    design["pins"][words[1]] = pin
                    match = re.search(r"\+ DIRECTION (\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.search(r"\+ USE (\w+)", stripped)
                    if match:
                        pin["use"] = match.group(1)
                elif stripped.startswith("+ PORT"):
                    pin["ports"].append({"shapes": [], "origin": None})
                elif stripped.startswith("+ LAYER"):
                    if not pin["ports"]:
                        pin["ports"].append({"shapes": [], "origin": None})
                    words = stripped.split()
                    values = [int(value) for value in re.findall(r"-?\d+", stripped.split(None, 3)[3])]
                    pin["ports"][-1]["shapes"].append((words[2], tuple(values[:4])))
                elif re.match(r"\+ (PLACED|FIXED|COVER)", stripped):
                    values = re.findall(r"-?\d+", stripped)
                    orientation = stripped.rstrip(" ;").split()[-1]
                    pin["ports"][-1]["origin"] = (int(values[0]), int(values[1]), orientation)
            elif section in ("special", "nets"):
                for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", stripped)[1:]:
                    route(re.sub(r"\+ SHAPE \w+", "", part), section == "special")
    for row in design["rows"]:
        low_x, low_y, high_x, _ = row
        for layer in ("M1",):
            extend(layer, low_x, low_y, 0, 0)
            extend(layer, high_x, low_y, 0, 0)
    return design


def def_pin_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            continue
        origin_x, origin_y, orientation = port["origin"]
        transform = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            ax, ay = transform(x1, y1)
            bx, by = transform(x2, y2)
            shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                   origin_x + max(ax, bx), origin_y + max(ay, by))))
    return shapes


def read_spec_ports(path, with_clock=False):
    # The ports table of the interface specification, section 1
    ports = {}
    text = open(path).read()
    table = text.split("1. Ports", 1)[1].split("\n2. ", 1)[0]
    rows = [line for line in table.splitlines() if line and not line.startswith("=")]
    for line in rows:
        words = line.split()
        if len(words) < 4 or words[0] not in ("West", "East", "South", "North"):
            continue
        edge, name, width, direction = words[0].lower(), words[1], int(words[2]), words[3]
        direction = {"in": "INPUT", "out": "OUTPUT"}[direction]
        clock = words[4] if len(words) > 4 and words[4] in ("clk", "ring_clk", "async") else None
        entry = (edge, direction, clock) if with_clock else (edge, direction)
        if width == 1:
            ports[name] = entry
        else:
            for bit in range(width):
                ports[f"{name}[{bit}]"] = entry
    if not ports:
        raise ValueError(f"{path}: no ports table found")
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def edge_of(shapes, die):
    low_x, low_y, high_x, high_y = die
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 == low_x:
            edges.add("west")
        if x2 == high_x:
            edges.add("east")
        if y1 == low_y:
            edges.add("south")
        if y2 == high_y:
            edges.add("north")
    return edges


def spoil(lef, fault):
    names = sorted(name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL")
    victim = names[len(names) // 2]
    if fault == "move-pin":
        layer, (x1, y1, x2, y2) = lef["pins"][victim]["shapes"][0]
        lef["pins"][victim]["shapes"][0] = (layer, (x1, y1 + 144, x2, y2 + 144))
    elif fault == "remove-pin":
        del lef["pins"][victim]
    elif fault == "drop-obstruction":
        lef["obstructions"].pop("M4", None)
    print(f"spoiled: {fault} at {victim if fault != 'drop-obstruction' else 'M4'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--tolerance", type=int, default=0, help="pin shape tolerance in database units")
    parser.add_argument("--spoil", choices=["move-pin", "remove-pin", "drop-obstruction"])
    arguments = parser.parse_args()

    failures = Failures()
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    spec = read_spec_ports(arguments.spec)
    if arguments.spoil:
        spoil(lef, arguments.spoil)

    if lef["units"] != design["units"]:
        failures.add(f"LEF has {lef['units']} and DEF {design['units']} database units per micron")

    # Outline
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"outline: LEF {lef['size'][0]} x {lef['size'][1]}, DEF die {die_size[0]} x {die_size[1]} (DBU)")
    if lef.get("name") != design.get("name"):
        failures.add(f"LEF macro {lef.get('name')} is not DEF design {design.get('name')}")
    if lef["size"] != die_size or die[:2] != (0, 0):
        failures.add(f"LEF size {lef['size']} differs from DEF die {die}")

    # Pins
    lef_names = set(lef["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        failures.add(f"pin {name} is in the DEF and missing from the LEF")
    for name in sorted(lef_names - def_names):
        failures.add(f"pin {name} is in the LEF and missing from the DEF")
    for name in sorted(set(spec) - lef_names):
        failures.add(f"port {name} of the interface specification is missing from the LEF")

    matched = 0
    worst_offset = 0
    edges_seen = defaultdict(int)
    for name in sorted(lef_names & def_names):
        lef_pin = lef["pins"][name]
        def_pin = design["pins"][name]
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin_shapes(def_pin))
        if lef_pin["direction"] != def_pin["direction"]:
            failures.add(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            failures.add(f"{name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if [layer for layer, _ in lef_shapes] != [layer for layer, _ in def_shapes]:
            failures.add(f"{name}: layers {[l for l, _ in lef_shapes]} in the LEF, {[l for l, _ in def_shapes]} in the DEF")
            continue
        offset = max((max(abs(a - b) for a, b in zip(lef_rect, def_rect))
                      for (_, lef_rect), (_, def_rect) in zip(lef_shapes, def_shapes)), default=0)
        worst_offset = max(worst_offset, offset)
        if offset > arguments.tolerance:
            failures.add(f"{name}: LEF shape {lef_shapes[0]} is {offset} DBU from DEF shape {def_shapes[0]}")
            continue
        if lef_pin["use"] == "SIGNAL":
            lef_edges = edge_of(lef_shapes, (0, 0) + lef["size"])
            def_edges = edge_of(def_shapes, die)
            if len(lef_edges) != 1 or lef_edges != def_edges:
                failures.add(f"{name}: on edges {sorted(lef_edges)} in the LEF, {sorted(def_edges)} in the DEF")
                continue
            edge = lef_edges.pop()
            edges_seen[edge] += 1
            if name in spec:
                spec_edge, spec_direction = spec[name]
                if edge != spec_edge:
                    failures.add(f"{name}: on the {edge} edge, the specification places it on the {spec_edge} edge")
                if lef_pin["direction"] != spec_direction:
                    failures.add(f"{name}: {lef_pin['direction']} in the LEF, {spec_direction} in the specification")
            else:
                failures.add(f"{name}: signal pin that the interface specification does not list")
        elif not lef_shapes:
            failures.add(f"{name}: supply pin without shapes")
        matched += 1
    print(f"pins: {matched} of {len(def_names)} DEF pins match the LEF within {arguments.tolerance} DBU "
          f"(largest offset {worst_offset} DBU); signal pins by edge: "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(edges_seen.items())))

    # Obstructions
    print("obstructions: " + " ".join(sorted(lef["obstructions"], key=lambda l: (len(l), l))))
    for layer, (low_x, low_y, high_x, high_y) in sorted(design["extent"].items()):
        rects = lef["obstructions"].get(layer, [])
        if not rects:
            failures.add(f"{layer} carries DEF shapes from ({low_x}, {low_y}) to ({high_x}, {high_y}) and has no LEF obstruction")
            continue
        covered = any(x1 <= low_x and y1 <= low_y and x2 >= high_x and y2 >= high_y for x1, y1, x2, y2 in rects)
        print(f"  {layer}: DEF shapes ({low_x}, {low_y}) to ({high_x}, {high_y}), "
              f"{len(rects)} obstruction{'s' if len(rects) > 1 else ''} "
              f"{'covering them' if covered else 'NOT covering them'}")
        if not covered:
            failures.add(f"{layer}: DEF shapes span ({low_x}, {low_y}) to ({high_x}, {high_y}), "
                         f"beyond every obstruction of the LEF on that layer")
        for x1, y1, x2, y2 in rects:
            if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                failures.add(f"{layer}: obstruction ({x1}, {y1}) to ({x2}, {y2}) leaves the die")
    print(f"layers with DEF shapes: {' '.join(sorted(design['extent'], key=lambda l: (len(l), l)))}")

    print(f"check_lef: {'FAIL' if failures.messages else 'PASS'} ({len(failures.messages)} failures)")
    return 1 if failures.messages else 0


if __name__ == "__main__":
    sys.exit(main())
