#!/usr/bin/env python3
# ============================================================================
# views_table.py
# Run record tables from views check summaries
# ============================================================================

import argparse
import re
import sys

FIGURES = {
    "setup_required": "setup slack",
    "hold_required": "hold slack",
    "capacitance": "pin capacitance (fF)",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "transition_max": "output transition, late",
    "transition_min": "output transition, early",
}
FIGURE = re.compile(r"(\w+?)(?:@([\d.]+)(ps|fF))?$")
ORDER = {"ss": 0, "tt": 1, "ff": 2}


def read_rows(path):
    # Difference and verdict by corner, group, figure and condition
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "table" or len(fields) != 9:
            continue
        _, group, figure, corner, flat, model, difference, where, verdict = fields
        match = FIGURE.fullmatch(figure)
        if not match or match.group(1) not in FIGURES:
            raise SystemExit(f"views_table: {path} holds an unknown figure {figure}")
        condition = f"{match.group(2)} {match.group(3)}" if match.group(2) else "-"
        rows[(corner, group, match.group(1), condition)] = (difference, verdict)
    if not rows:
        raise SystemExit(f"views_table: {path} holds no table lines")
    return rows


def condition_key(condition):
    return (0, 0.0) if condition == "-" else (1, float(condition.split()[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", help="LABEL=FILE; with several, each cell gives them in order")
    parser.add_argument("--kind", choices=["inputs", "outputs"], required=True)
    arguments = parser.parse_args()

    columns = []
    for item in arguments.summaries:
        label, path = item.split("=", 1)
        columns.append((label, read_rows(path)))

    output_figures = [name for name in FIGURES if name.startswith(("clock_to", "transition"))]
    wanted = output_figures if arguments.kind == "outputs" else [name for name in FIGURES if name not in output_figures]
    keys = []
    conditions = set()
    for _, rows in columns:
        for corner, group, figure, condition in rows:
            if figure in wanted:
                conditions.add(condition)
                if (corner, group, figure) not in keys:
                    keys.append((corner, group, figure))
    conditions = sorted(conditions, key=condition_key)
    position = {key: index for index, key in enumerate(keys)}
    keys.sort(key=lambda key: (ORDER.get(key[0], 9), position[key]))

    header = ["Corner", "Ports", "Figure"] + ["ideal" if condition == "-" else condition for condition in conditions]
    table = []
    for corner, group, figure in keys:
        cells = [corner.upper(), f"``{group}``", FIGURES[figure]]
        for condition in conditions:
            values = []
            for _, rows in columns:
                difference, verdict = rows.get((corner, group, figure, condition), ("-", "ok"))
                values.append(difference + ("" if verdict == "ok" else " x"))
            cells.append(" / ".join(values))
        table.append(cells)

    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(f"Model less flat, {' / '.join(label for label, _ in columns)}; x marks a figure over the tolerance")
    print()
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
