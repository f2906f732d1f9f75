#!/usr/bin/env python3
# ============================================================================
# mask_spoil.py
# Spoiled GDS copies for the mask table's own test
# ============================================================================

import argparse
import sys

import klayout.db as kdb

# ASAP7 GDS layers of the wire faults
WIRE_LAYERS = {
    "m3_wire": (30, 0),
    "m6_wire": (60, 0),
}

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--fault", choices=["move"] + list(WIRE_LAYERS), required=True)
parser.add_argument("--top", default="cuitzeo_mnc")
parser.add_argument("--instance", default="")
parser.add_argument("--shift", type=float, default=0.054)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    print(f"mask_spoil: ERROR no cell {args.top} in {args.input}")
    sys.exit(1)
shift = int(round(args.shift / layout.dbu))

# ----------------------------------------------------------------------------
# One placed cell moved in x
# ----------------------------------------------------------------------------

# Without a name the first logic cell by instance name is taken, so fill,
# tap and via cells are passed over and the choice repeats from run to run
if args.fault == "move":
    candidates = []
    for instance in top.each_inst():
        name = instance.property(1)
        cell_name = instance.cell.name
        if name is None or cell_name.startswith(("VIA_", "FILLER", "TAPCELL")):
            continue
        if args.instance and str(name) != args.instance:
            continue
        candidates.append((str(name), instance))
    if not candidates:
        print(f"mask_spoil: ERROR no placed instance '{args.instance}' in {args.top}")
        sys.exit(1)
    name, instance = min(candidates, key=lambda item: item[0])
    before = instance.dcplx_trans.to_s()
    instance.transform(kdb.Trans(shift, 0))
    print(f"mask_spoil: moved {name} ({instance.cell.name}) from {before} to {instance.dcplx_trans.to_s()}")

# ----------------------------------------------------------------------------
# One wire lengthened
# ----------------------------------------------------------------------------

# Routed wires are two-point paths, and the narrowest are signal wires,
# not straps. The lowest-left one on the layer in the top cell gets its end
# point moved by the shift along its direction.
if args.fault in WIRE_LAYERS:
    metal = layout.find_layer(*WIRE_LAYERS[args.fault])
    wires = []
    if metal is not None:
        for shape in top.shapes(metal).each():
            if shape.is_path() and shape.path.num_points() == 2:
                wires.append(shape)
    if wires:
        signal_width = min(shape.path.width for shape in wires)
        wires = [shape for shape in wires if shape.path.width == signal_width]
    if not wires:
        print(f"mask_spoil: ERROR no {args.fault} candidate in {args.top}")
        sys.exit(1)
    shape = min(wires, key=lambda item: [(point.x, point.y) for point in item.path.each_point()])
    path = shape.path
    first, last = list(path.each_point())
    step_x = shift if last.x > first.x else -shift if last.x < first.x else 0
    step_y = shift if last.y > first.y else -shift if last.y < first.y else 0
    grown = kdb.Path([first, kdb.Point(last.x + step_x, last.y + step_y)], path.width, path.bgn_ext, path.end_ext)
    shape.path = grown
    print(f"mask_spoil: {args.fault} {path.to_s()} changed to {grown.to_s()} (dbu {layout.dbu})")

layout.write(args.output)
print(f"mask_spoil: {args.output}")
