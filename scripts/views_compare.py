#!/usr/bin/env python3
# ============================================================================
# views_compare.py
# Liberty model port timing against flat timing
# ============================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef import read_spec_ports  # noqa: E402

GROUPS = [
    ("eq_*", "input", r"eq_(data\[\d+\]|valid|block_start)"),
    ("fec_stall", "input", r"fec_stall"),
    ("ring_in_*", "input", r"ring_in_(data\[\d+\]|frame)"),
    ("scan_in", "input", r"scan_in\[\d+\]"),
    ("fec_*", "output", r"fec_(soft\[\d+\]|valid|block_start)"),
    ("ring_out_*", "output", r"ring_out_(data\[\d+\]|frame)"),
    ("scan_out", "output", r"scan_out\[\d+\]"),
]

# Figures judged against the tolerance, and the sign that turns a
# difference of the figure into a difference of slack
JUDGED = {
    "setup_required": +1,
    "hold_required": -1,
    "clock_to_output_max": -1,
    "clock_to_output_min": +1,
}
# Away from the SDC load the output tables follow the driver's library
# table, so these are reported and not judged
REPORTED = {
    "clock_to_output_max@20": -1,
    "clock_to_output_min@20": +1,
}


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["port"], row["figure"], row["transition"])
            figures[key] = float(row["value"])
    return figures


# The resets are asynchronous at the pins, and the func SDC bounds each one
# into its synchronizers on its own domain's clock
RESET_CLOCKS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
CLOCK_PORTS = {"clk", "ring_clk"}
SUPPLY_PORTS = {"VDD", "VSS"}


def expected_arcs(port, direction, clock):
    if port in RESET_CLOCKS:
        return {f"setup:{RESET_CLOCKS[port]}"}
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
    if match:
        clock = "ring_clk" if int(match.group(2)) == 15 else "clk"
    if clock not in CLOCK_PORTS:
        return set()
    if direction == "INPUT":
        return {f"setup:{clock}", f"hold:{clock}"}
    return {f"clock_to_output:{clock}"}


def check_arcs(path, spec, failures):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["port"]] = row
    for port in sorted(set(spec) | CLOCK_PORTS | SUPPLY_PORTS):
        if port not in rows:
            failures.append(f"port {port} is missing from the model")
    for port, row in sorted(rows.items()):
        arcs = set(filter(None, row["arcs"].split(",")))
        is_clock = row["clock"] == "1"
        if port in CLOCK_PORTS:
            if not is_clock or arcs:
                failures.append(f"{port}: clock {row['clock']}, arcs {sorted(arcs)}; a clock pin without arcs was expected")
            continue
        if port in SUPPLY_PORTS:
            if row["direction"] not in ("power", "ground") or arcs:
                failures.append(f"{port}: a {row['direction']} pin with arcs {sorted(arcs)}, expected a supply pin")
            continue
        if port not in spec:
            failures.append(f"{port}: in the model, not in the interface specification")
            continue
        edge, direction, clock = spec[port]
        if row["direction"].upper() != direction:
            failures.append(f"{port}: {row['direction']} in the model, {direction.lower()} in the specification")
        expected = expected_arcs(port, direction, clock)
        if arcs != expected or is_clock:
            failures.append(f"{port}: arcs {sorted(arcs)}, expected {sorted(expected)}")
    supplies = " ".join(f"{port} {rows[port]['direction']}" for port in sorted(SUPPLY_PORTS) if port in rows)
    print(f"readback: {len(rows)} ports and port bits, {sum(1 for row in rows.values() if row['arcs'])} "
          f"with arcs; supplies {supplies}")


def group_of(port):
    for name, direction, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()

    flat = read_figures(arguments.flat)
    model = read_figures(arguments.model)
    failures = []
    check_arcs(arguments.arcs, read_spec_ports(arguments.spec, with_clock=True), failures)

    # Every figure of the flat block must exist in the model and the reverse
    for key in sorted(set(flat) | set(model)):
        port, figure, transition = key
        if figure not in JUDGED and figure not in REPORTED:
            continue
        if group_of(port) is None:
            failures.append(f"{port} is in no port group")
        elif key not in model:
            failures.append(f"{port} {figure} {transition}: in flat timing, missing from the model")
        elif key not in flat:
            failures.append(f"{port} {figure} {transition}: in the model, missing from flat timing")

    rows = []
    for group, direction, pattern in GROUPS:
        figures = ["setup_required", "hold_required"] if direction == "input" \
            else ["clock_to_output_max", "clock_to_output_min"] + list(REPORTED)
        for figure in figures:
            sign = JUDGED.get(figure, REPORTED.get(figure))
            worst_flat = worst_model = None
            largest = None
            for (port, name, transition), flat_value in flat.items():
                if name != figure or group_of(port) != group:
                    continue
                if (port, name, transition) not in model:
                    continue
                model_value = model[(port, name, transition)]
                if figure.endswith("_required"):
                    arrival = flat[(port, "arrival_max" if figure == "setup_required" else "arrival_min", transition)]
                    flat_slack = sign * (flat_value - arrival)
                    model_slack = sign * (model_value - arrival)
                    worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                    worst_model = model_slack if worst_model is None else min(worst_model, model_slack)
                else:
                    pick = max if "_max" in figure else min
                    worst_flat = flat_value if worst_flat is None else pick(worst_flat, flat_value)
                    worst_model = model_value if worst_model is None else pick(worst_model, model_value)
                difference = sign * (model_value - flat_value)
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, f"{port} {transition}")
            if largest is None:
                failures.append(f"{group} {figure}: no figure on either side")
                continue
            verdict = "ok" if abs(largest[0]) <= arguments.tolerance else "FAIL"
            if figure in REPORTED and verdict == "FAIL":
                verdict = "noted"
            if verdict == "FAIL":
                failures.append(f"{group} {figure}: model differs by {largest[0]:+.1f} ps at {largest[1]}")
            rows.append((group, figure, arguments.corner, worst_flat, worst_model, largest[0], largest[1], verdict))

    print(f"corner {arguments.corner}: {len(rows)} figures compared, tolerance {arguments.tolerance:.1f} ps")
    header = ("Group", "Figure", "Corner", "Flat", "Model", "Difference", "At", "Verdict")
    print("\t".join(header))
    for group, figure, corner, worst_flat, worst_model, difference, where, verdict in rows:
        print("\t".join([group, figure, corner, f"{worst_flat:.1f}", f"{worst_model:.1f}",
                         f"{difference:+.1f}", where, verdict]))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"views_compare {arguments.corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
