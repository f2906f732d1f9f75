#!/usr/bin/env python3
# ============================================================================
# eco_registers.py
# Registers whose next state differs between two RTL trees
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


def elaborate(root, name):
    with open(os.path.join(root, "design.json")) as file:
        files = [os.path.join(os.path.abspath(root), path) for path in json.load(file)["files"]]
    lines = [f"read_liberty -lib {os.path.join(PLATFORM, library)}" for library in LIBRARIES]
    lines += [
        f"read_slang --top cuitzeo_mnc {' '.join(files)}",
        "proc",
        "flatten",
        "memory -nomap",
        "opt_clean",
        f"rename cuitzeo_mnc {name}",
        f"design -stash {name}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="root of the released tree")
    parser.add_argument("--new", required=True, help="root of the patched tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="changed register bits, one a line")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    wires = os.path.join(arguments.work, "register_wires.txt")
    script = elaborate(arguments.old, "gold") + elaborate(arguments.new, "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"tee -q -o {wires} select -list gold/t:$*dff* %co:+[Q] gold/w:* %i",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple",
        "equiv_status",
    ]
    script_path = os.path.join(arguments.work, "registers.ys")
    with open(script_path, "w") as file:
        file.write("\n".join(script) + "\n")
    log_path = os.path.join(arguments.work, "registers.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log_path}")

    register_wires = set()
    with open(wires) as file:
        for line in file:
            line = line.strip()
            if line.startswith("gold/"):
                register_wires.add(line[len("gold/"):].lstrip("\\"))
    if not register_wires:
        raise RuntimeError(f"no register was listed in {wires}")

    with open(log_path) as file:
        log = file.read()
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not status:
        if "Equivalence successfully proven" in log:
            raise RuntimeError("the two trees are equal, so there is no change")
        raise RuntimeError(f"no equiv_status summary in {log_path}")
    proven, unproven = int(status.group(1)), int(status.group(2))

    changed = []
    others = []
    pattern = re.compile(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? ")
    for match in pattern.finditer(log):
        wire, bit = match.groups()
        name = wire if bit is None else f"{wire}[{bit}]"
        if wire in register_wires:
            changed.append(name)
        else:
            others.append(name)
    if len(changed) + len(others) != unproven:
        raise RuntimeError(f"read {len(changed) + len(others)} of {unproven} unproven points")
    if not changed:
        raise RuntimeError("no register's next state changed")

    def order(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    changed.sort(key=order)
    with open(arguments.out, "w") as file:
        file.write("\n".join(changed) + "\n")
    print(f"eco_registers: {proven} points proven equal, {len(changed)} register bits changed, "
          f"{len(others)} other wires follow them")
    for name in changed:
        print(f"  {name}")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, OSError, ValueError) as error:
        print(f"eco_registers: {error}", file=sys.stderr)
        sys.exit(1)
