#!/usr/bin/env python3
# ============================================================================
# model_derate.py
# Model output tables anchored at the SDC load
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'pin\("([^"]+)"\) \{\n\s*direction : output;\n\s*capacitance : ([-\d.]+);')
TABLE = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\(")([^"]+)("\);)')


def interpolate(axis, values, point):
    # Linear, and extended from the end segments outside the axis
    index = 1
    while index < len(axis) - 1 and axis[index] < point:
        index += 1
    low, high = index - 1, index
    slope = (values[high] - values[low]) / (axis[high] - axis[low])
    return values[low] + slope * (point - axis[low])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("--load", type=float, required=True, help="output load of the SDC")
    parser.add_argument("--factor", type=float, required=True, help="derate of the driver's load delay")
    arguments = parser.parse_args()

    text = open(arguments.library).read()
    pins = list(PIN.finditer(text))
    if not pins:
        print(f"model_derate: {arguments.library} has no output pins", file=sys.stderr)
        return 1

    # The table at the pin's own load is the annotated arrival at the SDC
    # load. The driver's delay from the SDC load to each load is derated.
    pieces = []
    last = 0
    tables = 0
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        own_load = float(pin.group(2))

        def derate(match):
            axis = [float(value) for value in match.group(2).split(",")]
            values = [float(value) for value in match.group(3).split(",")]
            base = interpolate(axis, values, own_load)
            anchor = interpolate(axis, values, own_load + arguments.load)
            scaled = [base + arguments.factor * (value - anchor) for value in values]
            return match.group(1) + ",".join(f"{value:.5f}" for value in scaled) + match.group(4)

        block, count = TABLE.subn(derate, text[pin.start():end])
        tables += count
        pieces.append(text[last:pin.start()])
        pieces.append(block)
        last = end
    pieces.append(text[last:])

    if not tables:
        print(f"model_derate: {arguments.library} has no output delay tables", file=sys.stderr)
        return 1
    open(arguments.library, "w").write("".join(pieces))
    print(f"model_derate: {tables} output delay tables of {len(pins)} pins anchored at {arguments.load} "
          f"and derated by {arguments.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
