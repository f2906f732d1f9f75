#!/usr/bin/env python3
# ============================================================================
# spoil_liberty.py
# Liberty model with one fault, for the views check
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["rename-port", "shift-setup"])
    parser.add_argument("--port", default="fec_stall")
    parser.add_argument("--shift", type=float, default=100.0, help="ps added to the setup constraints")
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    head = f'pin("{arguments.port}")'
    start = text.find(head)
    if start < 0:
        print(f"spoil_liberty: {arguments.input} has no {head}", file=sys.stderr)
        return 1
    end = text.find("\n    pin(", start + 1)

    if arguments.fault == "rename-port":
        block = text[start:end].replace(head, f'pin("{arguments.port}_spoiled")', 1)
    else:
        setup = re.compile(r'(timing_type : setup_rising;.*?values\(")([-\d.]+)("\);.*?values\(")([-\d.]+)', re.S)
        block, count = setup.subn(lambda match: "%s%.5f%s%.5f" % (
            match.group(1), float(match.group(2)) + arguments.shift,
            match.group(3), float(match.group(4)) + arguments.shift), text[start:end])
        if count != 1:
            print(f"spoil_liberty: {count} setup arcs found at {arguments.port}", file=sys.stderr)
            return 1
    open(arguments.output, "w").write(text[:start] + block + text[end:])
    print(f"spoil_liberty: {arguments.fault} at {arguments.port} into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
