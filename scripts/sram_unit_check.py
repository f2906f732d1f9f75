#!/usr/bin/env python3
# ============================================================================
# sram_unit_check.py
# Unit bench of the two SRAM units, with an optional mutant
# ============================================================================
#
# Builds sim/sram_unit_tb.sv with Verilator once for the history SRAM unit
# (mnc_sram_64x256, with the project's model of its macro) and once for the
# store SRAM unit (mnc_sram_256x64, with the kit's model of fakeram_256x64,
# its write corrected). With --mutant, the unit's clock gate enable
# (ce & advance) is replaced by advance in a copy of the unit, which opens
# the gate on every valid cycle, and the check must then fail.

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts/signoff"))
import sim_models  # noqa: E402
from sim_models import CheckError  # noqa: E402

UNITS = {
    "history": ("rtl/mnc_sram_64x256.sv", ["sim/fakeram7_64x256.v"], ["-DHISTORY"]),
    "store": ("rtl/mnc_sram_256x64.sv", [], []),
}
GATE_ENABLE = ".enable      (ce & advance),"
MUTANT_ENABLE = ".enable      (advance),"

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--unit", choices=sorted(UNITS), action="append", required=True)
parser.add_argument("--mutant", action="store_true", help="open the unit's gate on every valid cycle")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def run_unit(unit):
    source, models, defines = UNITS[unit]
    work = Path(arguments.work).resolve() / unit
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    text = (ROOT / source).read_text()
    if text.count(GATE_ENABLE) != 1:
        raise CheckError(f"{source} has not exactly one gate enable '{GATE_ENABLE}'")
    if arguments.mutant:
        text = text.replace(GATE_ENABLE, MUTANT_ENABLE)
    unit_file = work / Path(source).name
    unit_file.write_text(text)
    files = [unit_file, ROOT / "rtl/mnc_clock_gate.sv", ROOT / "sim/asap7_icg.v"]
    files += [ROOT / model for model in models]
    if unit == "store":
        files.append(sim_models.store_macro_model(work))
    files.append(ROOT / "sim/sram_unit_tb.sv")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "sram_unit_tb", "--Mdir", str(work / "obj"), "-o", "bench"] + defines
    command += [str(path) for path in files]
    build = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise CheckError(f"verilator failed on the {unit} unit (see {work}/build.log)")
    sim = subprocess.run([str(work / "obj/bench")], capture_output=True, text=True, timeout=arguments.timeout)
    output = sim.stdout + sim.stderr
    (work / "bench.log").write_text(output)
    verdicts = re.findall(r"^UNIT (PASS|FAIL)\b.*$", output, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"the {unit} unit bench ended without one verdict (see {work}/bench.log)")
    for line in output.splitlines():
        if line.startswith(("UNIT", "cycles")):
            print(f"{unit}: {line}")
    return verdicts[0] == "PASS"


failed = False
for unit in arguments.unit:
    try:
        passed = run_unit(unit)
        figures = "bench passed" if passed else "bench failed"
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        passed, figures = False, f"cannot run: {error}"
    label = f"sram_unit_{unit}{'_mutant' if arguments.mutant else ''}"
    print(f"CHECK {label}: {'PASS' if passed else 'FAIL'} {figures}")
    failed |= not passed
sys.exit(1 if failed else 0)
