#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by group, kind and unit
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

KINDS  = ("internal", "switching", "leakage", "assumed")
GROUPS = ("clock network", "sequential", "combinational", "macros", "physical")

# Output pins of the cells in the netlist: ASAP7 logic (Y), flops (QN),
# clock gates (GCLK), tie cells (H, L), adders (CON, SN) and the SRAMs
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

SEQUENTIAL_CELL  = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
PHYSICAL_CELL    = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_CELL       = re.compile(r"^(BUF|INV|CKINV|ICG)")
CLOCK_TREE_NAME  = re.compile(r"^(clkbuf_|clknet_|clkload|delaybuf_|(ring_)?clk_leaf_delay_)")
FLOW_BUFFER_NAME = re.compile(r"_buffer[0-9]*$")
RESIZER_NAME     = re.compile(r"^[A-Za-z_]+[0-9]+$")
SYNTHESIS_NAME   = re.compile(r"^_[0-9]+_$")
HOLD_NAME        = re.compile(r"^hold[0-9]+$")
UNIT_NAME        = re.compile(r"^(u_[A-Za-z0-9_]+|g_lane)[.\[]")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    power = {}
    try:
        table = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with table:
        reader = csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(expected):
                fail(f"{path}:{line}: {len(row)} columns, expected {len(expected)}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path}:{line}: a power value is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                fail(f"{path}:{line}: total_w is not the sum of its kinds")
            if row[0] in power:
                fail(f"{path}:{line}: {row[0]} is listed twice")
            power[row[0]] = (row[1], internal, switching, leakage)
    if not power:
        fail(f"{path}: no instances")
    return power


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    """Cells and pin connections of a flat netlist, and no clock nets."""
    text = Path(path).read_text()
    cells = {}
    pins = collections.defaultdict(list)
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]+)?\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split(None, 1)[0] in ("module", "input", "output", "inout", "wire",
                                           "assign", "endmodule"):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement starting {statement[:60]!r}")
        cell, name, body = match.group(1), verilog_name(match.group(2)), match.group(3)
        cells[name] = cell
        for pin, net in connection.findall(body):
            if not net:
                continue
            nets = net.strip("{}").split(",") if net.startswith("{") else [net]
            for bit in nets:
                pins[verilog_name(bit.strip())].append((name, pin))
    return cells, pins, None


def read_def(path):
    """Cells and pin connections from a DEF, and its nets with USE CLOCK."""
    cells = {}
    pins = {}
    clock_nets = set()
    section = None
    statement = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                cells[name] = words[2]
            else:
                head = text.split(" + ", 1)
                pins[name] = [(instance.replace("\\", ""), pin)
                              for instance, pin in connection.findall(head[0])
                              if instance != "PIN"]
                if re.search(r"\+\s*USE\s+CLOCK\b", text):
                    clock_nets.add(name)
    if not cells or not pins:
        fail(f"{path}: no COMPONENTS or NETS section")
    return cells, pins, clock_nets


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def clock_input(cell, pin):
    if cell.startswith("ICG"):
        return pin == "CLK"
    return CLOCK_CELL.match(cell) is not None and pin == "A"


def trace_clock_network(cells, pins, outputs):
    """Buffers, inverters and clock gates reached from the clock ports."""
    network = set()
    pending = ["clk", "ring_clk"]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in pins.get(net, ()):
            if name in network or not clock_input(cells[name], pin):
                continue
            network.add(name)
            for output in outputs.get(name, ()):
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return network


def listed_clock_network(cells, pins, clock_nets):
    """Buffers, inverters and clock gates with their input on a USE CLOCK net."""
    network = set()
    for net in clock_nets:
        for name, pin in pins.get(net, ()):
            if clock_input(cells[name], pin):
                network.add(name)
    return network


# ----------------------------------------------------------------------------
# Scan input nets
# ----------------------------------------------------------------------------

def scan_input_switching(power, pins, outputs):
    """Switching power of drivers whose loads are all scan inputs, directly
    or through hold buffers that reach only scan inputs, and the same power
    shared out by pin count where a net also has other loads."""
    loads = collections.defaultdict(list)
    for net, connected in pins.items():
        for name, pin in connected:
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    only_scan = {}

    def reaches_only_scan(buffer):
        if buffer not in only_scan:
            only_scan[buffer] = False
            only_scan[buffer] = all(scan_load(name, pin)
                                    for output in outputs.get(buffer, ())
                                    for name, pin in loads[output])
        return only_scan[buffer]

    def scan_load(name, pin):
        if pin == "SI":
            return True
        return HOLD_NAME.match(name) is not None and reaches_only_scan(name)

    strict = 0.0
    shared = 0.0
    for name, driven in outputs.items():
        for net in driven:
            net_loads = loads[net]
            if not net_loads or name not in power:
                continue
            scan = sum(1 for load in net_loads if scan_load(*load))
            switching = power[name][2] / len(driven)
            if scan == len(net_loads):
                strict += switching
            shared += switching * scan / len(net_loads)
    return strict, shared


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(name):
    match = UNIT_NAME.match(name)
    if match:
        return "lanes" if match.group(1) == "g_lane" else match.group(1)
    return None


def assign_units(power, cells, pins, outputs):
    """Unit of every instance. Synthesis names carry no hierarchy, so such a
    cell takes the unit named by its output net or else the most common unit
    among its loads, through resizer buffers."""
    units = {}
    home = {}
    for name, (cell, *_) in power.items():
        if PHYSICAL_CELL.match(cell):
            units[name] = "physical"
        elif CLOCK_TREE_NAME.match(name):
            units[name] = "clock tree"
        elif unit_of(name):
            units[name] = unit_of(name)
            home[name] = units[name]
        elif SYNTHESIS_NAME.match(name):
            units[name] = None
        elif FLOW_BUFFER_NAME.search(name):
            units[name] = "flow buffers"
        elif RESIZER_NAME.match(name):
            units[name] = "resizer buffers"
        else:
            units[name] = "flow buffers"

    floating = [name for name in power if name not in home and name in cells
                and units[name] in (None, "resizer buffers", "flow buffers")]
    for name in floating:
        for net in outputs.get(name, ()):
            if unit_of(net):
                home[name] = unit_of(net)
    while True:
        found = {}
        for name in floating:
            if name in home:
                continue
            votes = collections.Counter(home[load] for net in outputs.get(name, ())
                                        for load, pin in pins[net]
                                        if load != name and load in home)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        home.update(found)

    by_fanout = 0
    for name, unit in units.items():
        if unit is None:
            if name in home:
                units[name] = home[name]
                by_fanout += 1
            else:
                units[name] = "unattributed"
    return units, by_fanout


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, kind and unit.")
    parser.add_argument("signoff_dir", help="sign-off output folder of the block")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="final Verilog netlist of the signed-off database")
    source.add_argument("--def", dest="def_file", help="final DEF of the signed-off database")
    parser.add_argument("--limits", default="signoff/cuitzeo_mnc.limits.toml",
                        help="file with the [power] macro_mw assumption")
    parser.add_argument("--tsv", help="also write the figures to this file")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff_dir)
    power = read_instances(folder / "power" / "instances.tsv")
    try:
        report = json.loads((folder / "report.json").read_text())
        figures = report["checks"]["power"]["figures"]
        report_total = figures["power_mw"]["value"]
        run = next(item["text"] for item in report["checks"]["power"]["items"]
                   if item["name"] == "total")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"{folder / 'report.json'}: no power figures ({error})")
    try:
        with open(arguments.limits, "rb") as limits:
            macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{arguments.limits}: no [power] macro_mw ({error})")

    if arguments.netlist:
        cells, pins, clock_nets = read_verilog(arguments.netlist)
    else:
        cells, pins, clock_nets = read_def(arguments.def_file)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the design are not in instances.tsv "
             f"(first {missing[0]})")
    mismatched = [name for name in cells if cells[name] != power[name][0]]
    if mismatched:
        fail(f"{len(mismatched)} instances have another cell in instances.tsv "
             f"(first {mismatched[0]})")
    extra = [name for name, (cell, *_) in power.items()
             if name not in cells and (clock_nets is not None or not PHYSICAL_CELL.match(cell))]
    if extra:
        fail(f"{len(extra)} instances of instances.tsv are not in the design (first {extra[0]})")
    # The netlist holds no fillers or taps, so only the DEF can account for
    # every row
    if clock_nets is None:
        rows_checked = "fillers and taps not checked, as the netlist has none"
    else:
        rows_checked = "every row matched to a DEF component"

    outputs = collections.defaultdict(list)
    for net, connected in pins.items():
        for name, pin in connected:
            if pin in OUTPUT_PINS:
                outputs[name].append(net)

    if clock_nets is None:
        clock_network = trace_clock_network(cells, pins, outputs)
        clock_source = "traced from clk and ring_clk through buffers, inverters and clock gates"
    else:
        clock_network = listed_clock_network(cells, pins, clock_nets)
        clock_source = f"buffers, inverters and clock gates on the {len(clock_nets)} USE CLOCK nets"
    if not clock_network:
        fail("no clock network found")

    # Groups and kinds, in mW
    table = {group: dict.fromkeys(KINDS, 0.0) for group in GROUPS}
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage) in power.items():
        if cell.startswith("fakeram"):
            group = "macros"
        elif PHYSICAL_CELL.match(cell):
            group = "physical"
        elif name in clock_network:
            group = "clock network"
        elif SEQUENTIAL_CELL.match(cell):
            group = "sequential"
        else:
            group = "combinational"
        counts[group] += 1
        table[group]["internal"] += internal * 1e3
        table[group]["switching"] += switching * 1e3
        table[group]["leakage"] += leakage * 1e3
        # The sign-off total adds an assumed power for every SRAM
        if group == "macros":
            if cell not in macro_mw:
                fail(f"{arguments.limits}: no macro_mw for {cell}")
            table[group]["assumed"] += macro_mw[cell]

    total = {kind: sum(table[group][kind] for group in GROUPS) for kind in KINDS}
    grand_total = sum(total.values())
    difference = (grand_total - report_total) / report_total * 100
    rows = []

    print(f"Power of {folder} ({run})")
    print(f"Clock network: {clock_source}, {counts['clock network']} cells")
    print(f"Instances: {len(power)} in instances.tsv, {rows_checked}")
    print()
    print(f"{'group':<16}{'cells':>8}" + "".join(f"{kind:>11}" for kind in KINDS)
          + f"{'total':>11}{'share':>8}")
    for group in GROUPS:
        figures_mw = table[group]
        group_total = sum(figures_mw.values())
        if group == "physical" and group_total == 0:
            continue
        print(f"{group:<16}{counts[group]:>8}" + "".join(f"{figures_mw[kind]:>11.3f}" for kind in KINDS)
              + f"{group_total:>11.3f}{group_total / grand_total * 100:>7.1f}%")
        rows.append(("group", group, *(figures_mw[kind] for kind in KINDS), group_total))
    print(f"{'total':<16}{sum(counts.values()):>8}" + "".join(f"{total[kind]:>11.3f}" for kind in KINDS)
          + f"{grand_total:>11.3f}{100:>7.1f}%")
    rows.append(("group", "total", *(total[kind] for kind in KINDS), grand_total))
    print(f"Sign-off total {report_total:.3f} mW, the groups differ by {difference:+.3f}%")
    print("Assumed: the SRAM power of the [power] macro_mw entries, which the sign-off total adds")
    if counts["physical"] and not sum(table["physical"].values()):
        print(f"Physical: the {counts['physical']} fillers and taps draw no power in instances.tsv")
    print("Sign-off groups: " + ", ".join(
        f"{key.removesuffix('_power_mw')} {figures[key]['value']:.3f}"
        for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        if key in figures) + " mW")

    # Units
    units, by_fanout = assign_units(power, cells, pins, outputs)
    unit_power = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        unit_power[units[name]][0] += 1
        unit_power[units[name]][1] += (internal + switching + leakage) * 1e3
    for name, (cell, *_) in power.items():
        if cell.startswith("fakeram"):
            unit_power[units[name]][1] += macro_mw[cell]
    print()
    print(f"{'unit':<20}{'cells':>8}{'total':>11}{'share':>8}")
    for unit, (count, unit_total) in sorted(unit_power.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<20}{count:>8}{unit_total:>11.3f}{unit_total / grand_total * 100:>7.1f}%")
        rows.append(("unit", unit, "", "", "", "", unit_total))
    resizer = collections.Counter()
    for name, (cell, internal, switching, leakage) in power.items():
        if units[name] == "resizer buffers":
            resizer[re.match(r"^[A-Za-z_]+?(?=_?[0-9]+$)", name).group(0)] += (internal + switching + leakage) * 1e3
    print("Resizer buffers are the cells that repair made (" + ", ".join(
        f"{prefix} {value:.3f}" for prefix, value in resizer.most_common()) + " mW).")
    print(f"Cells with synthesis names ({by_fanout}) are counted in the unit of their output "
          "net or of most of their loads.")

    # Hold buffers and scan input nets
    hold = [0.0, 0.0, 0.0]
    hold_count = 0
    for name, (cell, internal, switching, leakage) in power.items():
        if HOLD_NAME.match(name):
            hold_count += 1
            hold = [hold[0] + internal * 1e3, hold[1] + switching * 1e3, hold[2] + leakage * 1e3]
    strict, shared = scan_input_switching(power, pins, outputs)
    strict *= 1e3
    shared *= 1e3
    print()
    print(f"Hold buffers: {hold_count} hold* cells, {sum(hold):.3f} mW "
          f"({sum(hold) / grand_total * 100:.2f}%): internal {hold[0]:.3f}, "
          f"switching {hold[1]:.3f}, leakage {hold[2]:.3f} mW")
    print(f"Scan input nets: {strict:.3f} mW ({strict / grand_total * 100:.2f}%) of switching, "
          "charged to drivers whose every load is a scan input or a hold buffer that reaches "
          "only scan inputs")
    print(f"Scan input nets, shared out: {shared:.3f} mW ({shared / grand_total * 100:.2f}%), "
          "where a driver's switching is split by the share of such loads among its pins")
    rows.append(("share", "hold buffers", *hold, 0.0, sum(hold)))
    rows.append(("share", "scan input nets", "", strict, "", "", strict))
    rows.append(("share", "scan input nets shared out", "", shared, "", "", shared))

    if abs(difference) > 0.5:
        fail(f"the groups sum to {grand_total:.3f} mW, {difference:+.3f}% from the sign-off total "
             f"of {report_total:.3f} mW (limit 0.5%)")

    if arguments.tsv:
        with open(arguments.tsv, "w", newline="") as output:
            writer = csv.writer(output, delimiter="\t", lineterminator="\n")
            writer.writerow(["section", "name", *(f"{kind}_mw" for kind in KINDS), "total_mw", "share_pct"])
            for section, name, *values, row_total in rows:
                writer.writerow([section, name,
                                 *(f"{value:.6f}" if value != "" else "" for value in values),
                                 f"{row_total:.6f}", f"{row_total / grand_total * 100:.3f}"])



if __name__ == "__main__":
    main()
