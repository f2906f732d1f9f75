#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Four-state reset simulation of the RTL or a netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

# The helper module is imported without leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models
from sim_models import CheckError

TESTBENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
OUTPUTS = ["fec_valid", "fec_block_start", "scan_out", "fec_soft_empty",
           "ring_out_frame", "ring_out_data"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json if absent")
parser.add_argument("--name", default="reset_x_rtl")
parser.add_argument("--work", default="build/own_checks/reset_x")
parser.add_argument("--ring-cycles", type=int, default=300)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--stitched", action="store_true",
                    help="the netlist has its scan chains, so scan_out is counted but not judged")
parser.add_argument("--replace", action="append", default=[],
                    help="ORIGINAL=COPY, to run the check on a spoiled source")
arguments = parser.parse_args()


def run():
    work = Path(arguments.work) / arguments.name
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    notes = []
    macros = [sim_models.store_macro_model(work), Path("sim/fakeram7_64x256.v")]
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.exists():
            raise CheckError(f"{netlist} is missing")
        sources = [netlist, sim_models.cell_models(work, netlist)] + macros
    else:
        sources, notes = sim_models.rtl_sources(work)
        sources += [Path("sim/asap7_icg.v")] + macros

    for replacement in arguments.replace:
        original, copy = replacement.split("=")
        matching = [s for s in sources if str(s) == original or s.name == Path(original).name]
        if len(matching) != 1:
            raise CheckError(f"--replace {original} matches {len(matching)} sources")
        sources[sources.index(matching[0])] = Path(copy)
        notes.append(f"{original} replaced by {copy}")

    for source in sources:
        if not Path(source).exists():
            raise CheckError(f"{source} is missing")

    # Simulation
    output = sim_models.icarus(work, "reset_x_tb", sources + [TESTBENCH],
                               [f"+ring_cycles={arguments.ring_cycles}", f"+seed={arguments.seed}"],
                               arguments.timeout, "reset_x")

    # Results
    samples = re.search(r"^samples clk (\d+) ring_clk (\d+)$", output, re.M)
    if not samples or "end of run" not in output:
        raise CheckError(f"the simulation gave no result lines (see {work}/reset_x.log)")
    core_samples, ring_samples = int(samples.group(1)), int(samples.group(2))
    if core_samples < 100 or ring_samples < 100:
        raise CheckError(f"only {core_samples} clk and {ring_samples} ring_clk samples")

    unknown = {}
    for name in OUTPUTS:
        found = re.search(rf"^unknown {name} (\d+)$", output, re.M)
        if not found:
            raise CheckError(f"no count for {name}")
        unknown[name] = int(found.group(1))

    valid = re.search(r"^valid slots (\d+)$", output, re.M)
    if not valid:
        raise CheckError("no count of valid slots")

    first = re.search(r"^first unknown: (.*)$", output, re.M)
    figures = " ".join(f"{name}={count}" for name, count in unknown.items())
    figures += (f" (unknown samples over {core_samples} clk and {ring_samples} ring_clk cycles,"
                f" {valid.group(1)} slots with fec_valid high)")
    if first:
        figures += f"; first {first.group(1)}"
    if notes:
        figures += "; build copies: " + ", ".join(notes)
    # Once the chains are stitched, scan_out shows the last register of each
    # chain in func mode, and most of those registers have no reset
    judged = [name for name in OUTPUTS if not (arguments.stitched and name == "scan_out")]
    if arguments.stitched:
        figures += "; scan_out not judged, since it follows the stitched chains"
    return (sum(unknown[name] for name in judged) == 0), figures


try:
    passed, figures = run()
except (CheckError, subprocess.TimeoutExpired, OSError) as error:
    passed, figures = False, f"cannot run: {error}"

print(f"CHECK {arguments.name}: {'PASS' if passed else 'FAIL'} {figures}")
sys.exit(0 if passed else 1)
