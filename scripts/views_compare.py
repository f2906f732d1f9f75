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

INPUT = ["setup_required", "hold_required", "capacitance"]
OUTPUT = ["clock_to_output_max", "clock_to_output_min", "transition_max", "transition_min"]
GROUPS = [
    ("eq_*", INPUT, r"eq_(data\[\d+\]|valid|block_start)"),
    ("fec_stall", INPUT, r"fec_stall"),
    ("ring_in_*", INPUT, r"ring_in_(data\[\d+\]|frame)"),
    ("scan_in", INPUT, r"scan_in\[\d+\]"),
    ("resets", ["capacitance"], r"(ring_)?rst_n"),
    ("fec_*", OUTPUT, r"fec_(soft\[\d+\]|valid|block_start)"),
    ("ring_out_*", OUTPUT, r"ring_out_(data\[\d+\]|frame)"),
    ("scan_out", OUTPUT, r"scan_out\[\d+\]"),
    ("clocks", ["capacitance"], r"(ring_)?clk"),
    ("scan_en, test_mode", ["capacitance"], r"scan_en|test_mode"),
]

# Every figure is judged, at every load and input transition. The sign
# turns a difference of a timing figure into a difference of slack, and
# transitions and capacitances are compared as model less flat.
SIGNS = {
    "setup_required": +1,
    "hold_required": -1,
    "clock_to_output_max": -1,
    "clock_to_output_min": +1,
    "transition_max": +1,
    "transition_min": +1,
    "capacitance": +1,
}
FIGURE = re.compile(r"(%s)(?:@([\d.]+)(ps|fF))?$" % "|".join(SIGNS))


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["port"], row["figure"], row["transition"])
            figures[key] = float(row["value"])
    return figures


# The resets are asynchronous at the pins. The func SDC bounds each one into
# its synchronizers without clock latency, which no model arc can express,
# so the model carries none.
RESET_PORTS = {"rst_n", "ring_rst_n"}
CLOCK_PORTS = {"clk", "ring_clk"}
SUPPLY_PORTS = {"VDD", "VSS"}


def expected_arcs(port, direction, clock):
    if port in RESET_PORTS:
        return set()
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
    for name, _, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def condition(suffix):
    # Sort key of a figure's load or transition, the plain figure first
    match = FIGURE.match(suffix)
    return (match.group(3) or "", float(match.group(2) or 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.05, help="fF")
    arguments = parser.parse_args()

    flat = read_figures(arguments.flat)
    model = read_figures(arguments.model)
    failures = []
    check_arcs(arguments.arcs, read_spec_ports(arguments.spec, with_clock=True), failures)

    # Every figure of the flat block must exist in the model and the reverse
    judged = set()
    for key in sorted(set(flat) | set(model)):
        port, figure, transition = key
        if not FIGURE.match(figure):
            continue
        judged.add(figure)
        if group_of(port) is None:
            failures.append(f"{port} is in no port group")
        elif key not in model:
            failures.append(f"{port} {figure} {transition}: in flat timing, missing from the model")
        elif key not in flat:
            failures.append(f"{port} {figure} {transition}: in the model, missing from flat timing")

    rows = []
    for group, bases, pattern in GROUPS:
        for base in bases:
            figures = sorted((figure for figure in judged if FIGURE.match(figure).group(1) == base),
                             key=condition)
            if not figures:
                failures.append(f"{group} {base}: no figure on either side")
                continue
            for figure in figures:
                sign = SIGNS[base]
                tolerance = arguments.capacitance_tolerance if base == "capacitance" else arguments.tolerance
                worst_flat = worst_model = None
                largest = None
                for (port, name, transition), flat_value in flat.items():
                    if name != figure or group_of(port) != group:
                        continue
                    if (port, name, transition) not in model:
                        continue
                    model_value = model[(port, name, transition)]
                    if base.endswith("_required"):
                        arrival_name = name.replace(base, "arrival_max" if base == "setup_required" else "arrival_min")
                        arrival = flat[(port, arrival_name, transition)]
                        flat_slack = sign * (flat_value - arrival)
                        model_slack = sign * (model_value - arrival)
                        worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                        worst_model = model_slack if worst_model is None else min(worst_model, model_slack)
                    else:
                        pick = min if base.endswith("_min") else max
                        worst_flat = flat_value if worst_flat is None else pick(worst_flat, flat_value)
                        worst_model = model_value if worst_model is None else pick(worst_model, model_value)
                    difference = sign * (model_value - flat_value)
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, port if transition == "-" else f"{port} {transition}")
                if largest is None:
                    failures.append(f"{group} {figure}: no figure on either side")
                    continue
                verdict = "ok" if abs(largest[0]) <= tolerance else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{group} {figure}: model differs by {largest[0]:+.2f} at {largest[1]}")
                rows.append((group, figure, arguments.corner, worst_flat, worst_model, largest[0], largest[1], verdict))

    print(f"corner {arguments.corner}: {len(rows)} figures compared, tolerance {arguments.tolerance:.1f} ps "
          f"and {arguments.capacitance_tolerance:.2f} fF")
    header = ("Group", "Figure", "Corner", "Flat", "Model", "Difference", "At", "Verdict")
    print("\t".join(header))
    for group, figure, corner, worst_flat, worst_model, difference, where, verdict in rows:
        digits = 2 if figure == "capacitance" else 1
        print("\t".join([group, figure, corner, f"{worst_flat:.{digits}f}", f"{worst_model:.{digits}f}",
                         f"{difference:+.{digits}f}", where, verdict]))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"views_compare {arguments.corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
