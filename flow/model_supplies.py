#!/usr/bin/env python3
# ============================================================================
# model_supplies.py
# Supply pins of a timing model as pg_pin groups
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("--power", action="append", default=[])
    parser.add_argument("--ground", action="append", default=[])
    arguments = parser.parse_args()

    text = open(arguments.library).read()
    match = re.search(r"\n(\s*)nom_voltage\s*:\s*([\d.]+);", text)
    if not match or not arguments.power or not arguments.ground:
        print(f"model_supplies: no nominal voltage in {arguments.library} or no supply named", file=sys.stderr)
        return 1
    indent, voltage = match.group(1), match.group(2)

    # The tool writes supply terminals as signal inputs without arcs
    voltages = [(name, voltage, "primary_power") for name in arguments.power] \
        + [(name, "0.0", "primary_ground") for name in arguments.ground]
    for name, _, kind in voltages:
        pin = re.compile(r'pin\("%s"\) \{\n(\s*)direction : input;\n\s*capacitance : [\d.]+;\n' % re.escape(name))
        text, count = pin.subn(lambda found: 'pg_pin("%s") {\n%spg_type : %s;\n%svoltage_name : "%s";\n' % (
            name, found.group(1), kind, found.group(1), name), text)
        if count != 1:
            print(f"model_supplies: {arguments.library} has {count} plain pins {name}", file=sys.stderr)
            return 1

    maps = "".join(f"\n{indent}voltage_map ({name}, {value});" for name, value, _ in voltages)
    text = text[:match.end()] + maps + text[match.end():]
    open(arguments.library, "w").write(text)
    print(f"model_supplies: {', '.join(name for name, _, _ in voltages)} written as supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
