#!/usr/bin/env python3
# ============================================================================
# model_tables.py
# Model tables over input transition and output load
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

CONSTRAINT_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
OUTPUT_TABLES = {
    "cell_rise": ("rise", "arrival"),
    "cell_fall": ("fall", "arrival"),
    "rise_transition": ("rise", "slew"),
    "fall_transition": ("fall", "slew"),
}
LOAD_TEMPLATE = "output_load"
TRANSITION_TEMPLATE = "input_transition"


def closing_brace(text, start):
    # Index just past the brace that closes the one opened at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def groups(text, head):
    # (name, start, end) of every group whose header matches head
    found = []
    for match in re.finditer(head, text):
        found.append((match.group(1), match.start(), closing_brace(text, match.start())))
    return found


def pins(text):
    return {name: (start, end) for name, start, end in groups(text, r'\bpin\("([^"]+)"\) \{')}


def timings(block):
    # Timing groups of one pin, in order, with their type
    found = []
    for _, start, end in groups(block, r"\b(timing)\(\) \{"):
        kind = re.search(r"timing_type : (\w+);", block[start:end])
        found.append((kind.group(1) if kind else "combinational", start, end))
    return found


def number_list(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(name, template, indent, axis, values):
    inner = indent + "  "
    return (f'{name}({template}) {{\n{inner}index_1("{number_list(axis)}");\n'
            f'{inner}values("{number_list(values)}");\n{indent}}}')


def skeleton(text):
    # The text with every constraint value and output pin left out, which
    # must be the same in the model of every transition
    pieces = []
    last = 0
    for name, (start, end) in sorted(pins(text).items(), key=lambda item: item[1][0]):
        block = text[start:end]
        pieces.append(text[last:start])
        if "direction : output;" in block:
            pieces.append(f'pin("{name}") output')
        else:
            pieces.append(re.sub(r'((?:rise|fall)_constraint\(scalar\) \{\s*values\(")[-\d.]+', r"\1", block))
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def read_loads(path):
    loads = defaultdict(dict)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["port"], row["transition"], row["side"])
            loads[key][float(row["load"])] = (float(row["arrival"]), float(row["slew"]))
    return loads


def constraint_tables(models, axis):
    # Each constraint as a table over the transition at its own pin, one
    # point from the model written at each transition
    base = models[0]
    model_pins = [pins(model) for model in models]
    replacements = []
    count = 0
    for name, (start, end) in model_pins[0].items():
        block = base[start:end]
        if "direction : input;" not in block:
            continue
        others = [model[slice(*found[name])] for model, found in zip(models, model_pins)]
        other_timings = [timings(other) for other in others]
        for number, (kind, timing_start, timing_end) in enumerate(timings(block)):
            if kind not in CONSTRAINT_TYPES:
                continue
            timing = block[timing_start:timing_end]
            for match in re.finditer(r'((?:rise|fall)_constraint)\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}', timing):
                values = []
                for other, found in zip(others, other_timings):
                    other_kind, other_start, other_end = found[number]
                    other_match = re.search(r'%s\(scalar\) \{\s*values\("([-\d.]+)"\);' % match.group(1),
                                            other[other_start:other_end])
                    if other_kind != kind or not other_match:
                        raise ValueError(f"{name}: {kind} {match.group(1)} differs between the models")
                    values.append(float(other_match.group(1)))
                indent = re.search(r"\n( *)\}\s*$", match.group(0)).group(1)
                offset = start + timing_start + match.start()
                replacements.append((offset, offset + len(match.group(0)),
                                     table(match.group(1), TRANSITION_TEMPLATE, indent, axis, values)))
                count += 1
    return replacements, count


def output_tables(text, loads, side):
    # Clock to output and output transition at each load, from flat timing
    replacements = []
    count = 0
    for name, (start, end) in pins(text).items():
        block = text[start:end]
        if "direction : output;" not in block:
            continue
        found = timings(block)
        if len(found) != 1 or found[0][0] not in ("rising_edge", "falling_edge"):
            raise ValueError(f"{name}: expected one clocked arc, found {[kind for kind, _, _ in found]}")
        capacitance = re.search(r"capacitance : [-\d.]+;", block)
        # The tables hold the block's own wire and pin load, so the pin adds
        # none and the index is the load outside the block alone
        replacements.append((start + capacitance.start(), start + capacitance.end(), "capacitance : 0.0000;"))
        _, timing_start, timing_end = found[0]
        timing = block[timing_start:timing_end]
        for match in re.finditer(r"(\w+)\(\w+\) \{[^{}]*\}", timing):
            if match.group(1) not in OUTPUT_TABLES:
                continue
            transition, figure = OUTPUT_TABLES[match.group(1)]
            points = loads.get((name, transition, side))
            if not points:
                raise ValueError(f"{name}: no {side} {transition} figures in the load sweep")
            axis = sorted(points)
            values = [points[load][0 if figure == "arrival" else 1] for load in axis]
            indent = re.search(r"\n( *)\}$", match.group(0)).group(1)
            offset = start + timing_start + match.start()
            replacements.append((offset, offset + len(match.group(0)),
                                 table(match.group(1), LOAD_TEMPLATE, indent, axis, values)))
            count += 1
    return replacements, count


def apply(text, replacements):
    pieces = []
    last = 0
    for start, end, new in sorted(replacements):
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def templates(text, load_axis, transition_axis):
    # The tool's own load templates are left unused, so they give way to the
    # two of the tables above
    text = re.sub(r"\n *lu_table_template\(\w+\) \{[^{}]*\}", "", text)
    indent = "  "
    added = ""
    for name, variable, axis in ((LOAD_TEMPLATE, "total_output_net_capacitance", load_axis),
                                 (TRANSITION_TEMPLATE, "constrained_pin_transition", transition_axis)):
        added += (f"\n{indent}lu_table_template({name}) {{\n{indent}  variable_1 : {variable};\n"
                  f'{indent}  index_1("{number_list(axis)}");\n{indent}}}')
    anchor = re.search(r"\n *voltage_map \(VSS[^\n]*|\n *nom_voltage[^\n]*", text)
    return text[:anchor.end()] + "\n" + added + text[anchor.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, metavar="TRANSITION=FILE",
                        help="model written at one input transition (ps)")
    parser.add_argument("--loads", required=True, help="flat timing of every output at each load")
    parser.add_argument("--late", required=True, help="model to write")
    parser.add_argument("--early", required=True, help="early companion to write")
    parser.add_argument("--early-name", required=True, help="library name of the early companion")
    arguments = parser.parse_args()

    transitions = []
    models = []
    for item in arguments.model:
        transition, path = item.split("=", 1)
        transitions.append(float(transition))
        models.append(open(path).read())
    if transitions != sorted(set(transitions)) or len(transitions) < 2:
        print("model_tables: the transitions must rise and be at least two", file=sys.stderr)
        return 1
    shape = skeleton(models[0])
    for transition, model in zip(transitions, models):
        if skeleton(model) != shape:
            print(f"model_tables: the model at {transition} ps differs from the first in more than "
                  "its constraints", file=sys.stderr)
            return 1

    loads = read_loads(arguments.loads)
    load_axes = {tuple(sorted(points)) for points in loads.values()}
    if len(load_axes) != 1:
        print(f"model_tables: {arguments.loads} does not hold every output at the same loads", file=sys.stderr)
        return 1
    load_axis = list(load_axes.pop())

    try:
        constraints, constraint_count = constraint_tables(models, transitions)
        for side, path, library in (("max", arguments.late, None), ("min", arguments.early, arguments.early_name)):
            outputs, output_count = output_tables(models[0], loads, side)
            text = templates(apply(models[0], constraints + outputs), load_axis, transitions)
            if library:
                text, renamed = re.subn(r"^library \((\w+)\)", f"library ({library})", text, count=1)
                if renamed != 1:
                    raise ValueError("the model has no library group")
            open(path, "w").write(text)
    except ValueError as error:
        print(f"model_tables: {error}", file=sys.stderr)
        return 1
    print(f"model_tables: {constraint_count} constraint tables over {len(transitions)} transitions, "
          f"{output_count} output tables over {len(load_axis)} loads, into {arguments.late} and {arguments.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
