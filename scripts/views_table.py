#!/usr/bin/env python3
# ============================================================================
# views_table.py
# Run record table from views check summaries
# ============================================================================

import argparse
import sys

FIGURES = {
    "setup_required": "setup slack",
    "hold_required": "hold slack",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "clock_to_output_max@20": "clock to output, late, 20 fF",
    "clock_to_output_min@20": "clock to output, early, 20 fF",
}


def read_rows(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "table" or len(fields) != 9:
            continue
        _, group, figure, corner, flat, model, difference, where, verdict = fields
        rows[(corner, group, figure)] = (flat, difference, verdict)
    if not rows:
        raise SystemExit(f"views_table: {path} holds no table lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", help="LABEL=FILE")
    arguments = parser.parse_args()

    columns = []
    for item in arguments.summaries:
        label, path = item.split("=", 1)
        columns.append((label, read_rows(path)))

    keys = []
    for _, rows in columns:
        keys += [key for key in rows if key not in keys]
    order = {"ss": 0, "tt": 1, "ff": 2}
    position = {key: index for index, key in enumerate(keys)}
    keys.sort(key=lambda key: (order.get(key[0], 9), position[key]))

    header = ["Corner", "Ports", "Figure", "Flat (ps)"] + [f"{label} (ps)" for label, _ in columns]
    table = []
    for corner, group, figure in keys:
        flat = next(rows[(corner, group, figure)][0] for _, rows in columns if (corner, group, figure) in rows)
        cells = [corner.upper(), f"``{group}``", FIGURES[figure], flat]
        for _, rows in columns:
            if (corner, group, figure) in rows:
                _, difference, verdict = rows[(corner, group, figure)]
                cells.append(difference + ("" if verdict == "ok" else f" ({verdict.lower()})"))
            else:
                cells.append("-")
        table.append(cells)

    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
