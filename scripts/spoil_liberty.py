#!/usr/bin/env python3
# ============================================================================
# spoil_liberty.py
# Liberty model with one fault, for the views check
# ============================================================================

import argparse
import re
import sys

TABLE = re.compile(r'(index_1\(")([^"]+)("\);\s*values\(")([^"]+)(")')


def numbers(text):
    return [float(value) for value in text.split(",")]


def flatten(match, at):
    # Every value of the table becomes the one at the given index point
    axis = numbers(match.group(2))
    values = numbers(match.group(4))
    if at not in axis:
        raise ValueError(f"{at} is not on the axis {axis}")
    value = values[axis.index(at)]
    return match.group(1) + match.group(2) + match.group(3) + ", ".join(f"{value:.5f}" for _ in values) + match.group(5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True,
                        choices=["rename-port", "shift-setup", "flatten-load", "flatten-transition"])
    parser.add_argument("--port", default="fec_stall")
    parser.add_argument("--shift", type=float, default=100.0, help="ps added to the setup constraints")
    parser.add_argument("--load", type=float, default=10.0, help="fF whose output delays every load takes")
    parser.add_argument("--transition", type=float, default=5.0, help="ps whose constraints every transition takes")
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    try:
        if arguments.fault == "flatten-load":
            tables = re.compile(r"cell_(?:rise|fall)\(\w+\) \{[^{}]*\}")
            text, count = tables.subn(lambda table: TABLE.sub(lambda match: flatten(match, arguments.load),
                                                              table.group(0)), text)
        elif arguments.fault == "flatten-transition":
            tables = re.compile(r"(?:rise|fall)_constraint\(\w+\) \{[^{}]*\}")
            text, count = tables.subn(lambda table: TABLE.sub(lambda match: flatten(match, arguments.transition),
                                                              table.group(0)), text)
        else:
            head = f'pin("{arguments.port}")'
            start = text.find(head)
            if start < 0:
                raise ValueError(f"{arguments.input} has no {head}")
            end = text.find("\n    pin(", start + 1)
            block = text[start:end]
            if arguments.fault == "rename-port":
                block, count = block.replace(head, f'pin("{arguments.port}_spoiled")', 1), 1
            else:
                setup = re.compile(r"timing_type : setup_rising;.*?\n      \}", re.S)
                shifted = lambda match: re.sub(r'values\("([^"]+)"\)', lambda values: 'values("%s")' % ", ".join(
                    f"{value + arguments.shift:.5f}" for value in numbers(values.group(1))), match.group(0))
                block, count = setup.subn(shifted, block)
            text = text[:start] + block + text[end:]
    except ValueError as error:
        print(f"spoil_liberty: {error}", file=sys.stderr)
        return 1
    if count == 0:
        print(f"spoil_liberty: nothing to spoil with {arguments.fault} in {arguments.input}", file=sys.stderr)
        return 1
    open(arguments.output, "w").write(text)
    print(f"spoil_liberty: {arguments.fault} in {count} places into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
