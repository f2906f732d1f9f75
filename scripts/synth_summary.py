#!/usr/bin/env python3
# ============================================================================
# synth_summary.py
# Cell count, area and Vt mix of the netlist
# ============================================================================

import re
import sys

CELL_LINE = re.compile(r"^\s+(\d+)\s+([0-9.Ee+]+)\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s*$")


def main(path):
    cells = {}
    with open(path) as report:
        for line in report:
            match = CELL_LINE.match(line)
            if match:
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"synth_summary: no cell lines found in {path}")

    macros = {n: v for n, v in cells.items() if n.startswith("fakeram")}
    standard = {n: v for n, v in cells.items() if n not in macros}
    buffers = {n: v for n, v in standard.items() if n.startswith("BUF")}
    flops = {n: v for n, v in standard.items() if re.match(r"(DFF|SDF)", n)}
    gates = {n: v for n, v in standard.items() if n.startswith("ICG")}

    def total(group, index):
        return sum(value[index] for value in group.values())

    vt_count = {"L": 0, "R": 0, "SL": 0}
    for name, (count, _) in standard.items():
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if not flavour:
            sys.exit(f"synth_summary: cell {name} has no Vt suffix")
        vt_count[flavour.group(1)] += count

    all_cells = total(standard, 0)
    rows = [
        ("standard cells", all_cells),
        ("standard cells without buffers", all_cells - total(buffers, 0)),
        ("buffers", total(buffers, 0)),
        ("flip-flops", total(flops, 0)),
        ("clock gates", total(gates, 0)),
        ("macros", total(macros, 0)),
        ("standard cell area (um2)", round(total(standard, 1), 1)),
        ("standard cell area without buffers (um2)", round(total(standard, 1) - total(buffers, 1), 1)),
        ("macro area, Liberty (um2)", round(total(macros, 1), 1)),
        ("LVT share (%)", round(100.0 * vt_count["L"] / all_cells, 1)),
        ("RVT share (%)", round(100.0 * vt_count["R"] / all_cells, 1)),
        ("SLVT share (%)", round(100.0 * vt_count["SL"] / all_cells, 1)),
    ]
    for label, value in rows:
        print(f"{label:<44} {value}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: synth_summary.py SYNTH_STAT")
    main(sys.argv[1])
