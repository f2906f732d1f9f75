#!/usr/bin/env python3
# ============================================================================
# eco_registers.py
# Registers and clock gates changed between two RTL trees
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

# The clock gates are kit cells in the RTL, and the SRAMs are macros
LIBRARIES = [
    "lib/NLDM/fakeram_256x64.lib",
    "lib/NLDM/fakeram7_64x256.lib",
    "lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
]


def elaborate(root, name, libraries):
    with open(os.path.join(root, "design.json")) as file:
        files = [os.path.join(os.path.abspath(root), path) for path in json.load(file)["files"]]
    return libraries + [
        f"read_slang --top cuitzeo_mnc {' '.join(files)}",
        "proc",
        "flatten",
        "memory -nomap",
        "opt_clean",
        f"rename cuitzeo_mnc {name}",
        f"design -stash {name}",
    ]


def yosys(work, name, lines):
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as file:
        file.write("\n".join(lines) + "\n")
    log = os.path.join(work, f"{name}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}")
    with open(log) as file:
        return file.read()


def listed(path, prefix="gold/"):
    names = set()
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith(prefix):
                names.add(line[len(prefix):].lstrip("\\"))
    return names


def cell_inputs(design):
    """Cell and pin of every wire that feeds a named kit cell or macro of the old tree."""
    gold = re.search(r"^module \\gold$(.*?)^end$", design, re.S | re.M)
    if not gold:
        raise RuntimeError("the stored design holds no module gold")
    inputs = {}
    cell = re.compile(r"^  cell \\(\w+) \\(\S+)$(.*?)^  end$", re.S | re.M)
    for match in cell.finditer(gold.group(1)):
        kind, name = match.group(1), re.sub(r"\.u_icg$", "", match.group(2))
        for pin, wire in re.findall(r"^    connect \\(\w+) \\(\S+)$", match.group(3), re.M):
            if kind.startswith("ICG") and pin in ("ENA", "SE"):
                inputs[wire] = f"clock_gate {name} {'enable' if pin == 'ENA' else 'test enable'}"
            elif not kind.startswith("ICG") and pin != "rd_out":
                inputs[wire] = f"macro_input {name}/{pin}"
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="root of the released tree")
    parser.add_argument("--new", required=True, help="root of the patched tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="changed register bits and clock gates, one a line")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Both trees in one design, with the lists of state wires
    libraries = [f"read_liberty -lib {os.path.join(PLATFORM, library)}" for library in LIBRARIES]
    design_path = os.path.join(work, "trees.il")
    names = {key: os.path.join(work, f"{key}.txt")
             for key in ("registers", "new_registers", "macros", "ports", "wires")}
    yosys(work, "elaborate", elaborate(arguments.old, "gold", libraries) +
          elaborate(arguments.new, "gate", libraries) + libraries + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"tee -q -o {names['registers']} select -list gold/t:$*dff* gold/t:$*dlatch* %u %co:+[Q] gold/w:* %i",
        f"tee -q -o {names['new_registers']} select -list gate/t:$*dff* gate/t:$*dlatch* %u %co:+[Q] gate/w:* %i",
        f"tee -q -o {names['macros']} select -list gold/t:ICG* gold/t:fakeram* %u %co gold/w:* %i",
        f"tee -q -o {names['ports']} select -list gold/x:*",
        f"tee -q -o {names['wires']} select -list gold/w:*",
        f"write_rtlil {design_path}",
    ])
    registers = listed(names["registers"])
    new_registers = listed(names["new_registers"], "gate/")
    macros = listed(names["macros"])
    state = registers | macros | listed(names["ports"])
    if not registers:
        raise RuntimeError(f"no register was listed in {names['registers']}")
    with open(design_path) as file:
        inputs = cell_inputs(file.read())
    if not any(role.startswith("clock_gate") for role in inputs.values()):
        raise RuntimeError(f"no clock gate enable was found in {design_path}")

    # Only state wires and ports are matched, so each register's next state
    # is compared as a function of the current state and the inputs. A
    # matched combinational wire would stand for both trees in the proof and
    # hide every register behind it. Cells of the same name (clock gates and
    # macros) get their inputs compared as well.
    blacklist = os.path.join(work, "combinational.txt")
    with open(blacklist, "w") as file:
        file.write("".join(f"{name}\n" for name in sorted(listed(names["wires"]) - state)))
    log = yosys(work, "registers", [
        f"read_rtlil {design_path}",
        f"equiv_make -blacklist {blacklist} gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple",
        "equiv_status",
    ])

    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not status:
        if "Equivalence successfully proven" in log:
            raise RuntimeError("the two trees are equal, so there is no change")
        raise RuntimeError(f"no equiv_status summary in {work}/registers.log")
    proven, unproven = int(status.group(1)), int(status.group(2))

    # A register of one tree alone has no partner to be compared with
    changed = [f"{name} (old tree only)" for name in registers - new_registers]
    changed += [f"{name} (new tree only)" for name in new_registers - registers]
    cells = set()
    pattern = re.compile(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? ")
    for match in pattern.finditer(log):
        wire, bit = match.groups()
        if wire in registers:
            changed.append(wire if bit is None else f"{wire}[{bit}]")
        elif wire in inputs:
            cells.add(f"{inputs[wire]} ({wire})")
        else:
            raise RuntimeError(f"unproven point {wire} is neither a register nor a cell input")
    points = sum(1 for match in pattern.finditer(log) if match.group(1) in registers | set(inputs))
    if points != unproven:
        raise RuntimeError(f"read {points} of {unproven} unproven points")
    if not changed:
        raise RuntimeError("no register's next state changed")

    def order(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    changed.sort(key=order)
    cells = sorted(cells, key=order)
    with open(arguments.out, "w") as file:
        file.write("".join(f"register {name}\n" for name in changed))
        file.write("".join(f"{name}\n" for name in cells))
    print(f"eco_registers: {proven} points proven equal, {len(changed)} register bits "
          f"and {len(cells)} cell inputs changed")
    for name in changed:
        print(f"  register {name}")
    for name in cells:
        print(f"  {name}")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, ValueError) as error:
        print(f"eco_registers: {error}", file=sys.stderr)
        sys.exit(1)
