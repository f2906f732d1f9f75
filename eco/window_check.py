#!/usr/bin/env python3
# ============================================================================
# window_check.py
# Window case on a netlist, with its expected outcome
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts/signoff"))
import sim_models  # noqa: E402
from sim_models import CheckError  # noqa: E402

CASE = "window"
ADDRESS_WINDOW = 0x02
BOUNDS = (8, 64)
RING_FRAME = 1
CORE_TEST_MODE = 6

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--name", required=True, help="release label of the netlist")
parser.add_argument("--expect", required=True, choices=["pass", "clamp-miss"])
parser.add_argument("--root", required=True, help="patched copy, whose bench and cases are run")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def hex_words(path):
    lines = [line.split("//", 1)[0] for line in Path(path).read_text().splitlines()]
    return [int(word, 16) for line in lines for word in line.split()]


# ----------------------------------------------------------------------------
# Case data
# ----------------------------------------------------------------------------

def ring_frames(root):
    """Sent bytes of every ring operation that is a frame, by operation number."""
    words = hex_words(Path(root) / "tests/cases" / CASE / "ring_ops.hex")
    frames = {}
    pointer = 0
    number = 0
    while pointer < len(words):
        header = words[pointer]
        kind = header >> 60
        if kind == 0:
            break
        pointer += 2
        if kind == RING_FRAME:
            length = header >> 16 & 0xFF
            frames[number] = [entry & 0xFF for entry in words[pointer:pointer + length]]
            pointer += length
        number += 1
    if not frames:
        raise CheckError(f"no ring frame was read from the {CASE} case")
    return frames


def test_mode_free(root):
    # The bench ties scan_en and scan_in low and drives test_mode from the
    # case, so the netlist runs in functional mode only if no core
    # operation of the case switches test_mode
    for op in hex_words(Path(root) / "tests/cases" / CASE / "core_ops.hex")[1:]:
        if op >> 60 == CORE_TEST_MODE:
            raise CheckError(f"the {CASE} case switches test_mode")


# ----------------------------------------------------------------------------
# Register models
# ----------------------------------------------------------------------------

# Flops and clock gates: name pattern, ports, edge, next state, output
REGISTER_CELLS = [
    (r"DFFHQNx\d", "QN, D, CLK", "posedge", "D", "QN = ~state"),
    (r"DFFLQNx\d", "QN, D, CLK", "negedge", "D", "QN = ~state"),
    (r"DFFHQx\d", "Q, D, CLK", "posedge", "D", "Q = state"),
    (r"DFFLQx\d", "Q, D, CLK", "negedge", "D", "Q = state"),
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "posedge", "SE ? SI : D", "QN = ~state"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "negedge", "SE ? SI : D", "QN = ~state"),
    (r"ICGx\w+", "GCLK, ENA, SE, CLK", None, "ENA | SE", "GCLK = CLK & state"),
]


def register_model(name, ports, edge, next_state, output):
    outputs = ports.split(", ")[0]
    inputs = ", ".join(ports.split(", ")[1:])
    if edge is None:
        update = f"\talways @(CLK or ENA or SE) begin\n\t\tif (!CLK) begin\n\t\t\tstate <= {next_state};\n\t\tend\n\tend\n"
    else:
        update = f"\talways @({edge} CLK) begin\n\t\tstate <= {next_state};\n\tend\n"
    return (f"module {name} ({ports});\n\toutput {outputs};\n\tinput {inputs};\n\treg state;\n\n"
            f"{update}\n\tassign {output};\nendmodule")


def cell_models(work, netlist):
    """Kit cell models, with the flops and clock gates updated by nonblocking assignment."""
    # The kit's flops are UDPs, which update in the active region. With zero
    # delays a flop on a deeper clock tree leaf can then take its driver's
    # new value in the same edge, so every register cell is replaced by a
    # model of the same function that updates after all clocks have risen.
    path = sim_models.cell_models(work, netlist)
    text = path.read_text()
    module = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);.*?^endmodule\b", re.S | re.M)
    replaced = set()

    def replace(match):
        name, ports = match.group(1), " ".join(match.group(2).split())
        for pattern, expected, edge, next_state, output in REGISTER_CELLS:
            if re.fullmatch(pattern + r"_ASAP7_75t_\w+", name):
                if ports != expected:
                    raise CheckError(f"{name} has ports ({ports}), not ({expected})")
                replaced.add(name)
                return register_model(name, ports, edge, next_state, output)
        return match.group(0)

    text = module.sub(replace, text)
    path.write_text(text)

    used = set(re.findall(r"^\s*((?:DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
    if used - replaced:
        raise CheckError(f"no register model for {', '.join(sorted(used - replaced))}")
    return path, len(used)


# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

def build_and_run(work, root, netlist):
    models, _ = cell_models(work, netlist)
    sources = [Path(netlist).resolve(), models, sim_models.store_macro_model(work),
               Path(root) / "sim/fakeram7_64x256.v", Path(root) / "tb/mnc_tb.sv"]

    # The C++ of a whole netlist is compiled without optimization, because
    # the default takes several times longer to compile than the case takes
    # to run
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(arguments.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--top-module", "mnc_tb", "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(source.resolve()) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"verilator failed with {result.returncode} (see {work}/build.log)")

    result = subprocess.run([str(work / "obj/bench"), f"+case={CASE}"], cwd=root,
                            capture_output=True, text=True, timeout=arguments.timeout)
    output = result.stdout + result.stderr
    (work / "bench.log").write_text(output)
    if "BENCH PASS" not in output and "BENCH FAIL" not in output:
        raise CheckError(f"the bench ended without a verdict (see {work}/bench.log)")
    return output


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

def judge_pass(output):
    if "BENCH FAIL" in output or not re.search(r"^BENCH PASS$", output, re.M):
        return False, "the bench failed where it must pass"
    if re.search(r"mismatch", output):
        return False, "the bench passed with a mismatch in its log"
    checked = re.search(r"^checked (\d+) words", output, re.M)
    return True, f"bench passed, {checked.group(1) if checked else 'no'} words checked"


def judge_clamp_miss(output, frames):
    """The first miss must be a WINDOW read-back that expects a bound."""
    if "BENCH PASS" in output:
        return False, "the bench passed where the clamp must be missed"
    # Every report of the bench between its header and its verdict is a miss
    body = output.split("BENCH FAIL")[0].splitlines()
    misses = [line.strip() for line in body
              if not re.match(r"(case |first word after |- )", line.strip()) and line.strip()]
    ring = re.search(r"ring_out_data ([0-9a-f]{2}), expected ([0-9a-f]{2}) under mask ([0-9a-f]{2}) "
                     r"\(ring operation (\d+) byte (\d+)\)", misses[0] if misses else "")
    if not ring:
        return False, f"the first miss is not a ring read-back: {misses[0] if misses else 'none'}"
    got, expected, mask, number, position = (int(ring.group(1), 16), int(ring.group(2), 16),
                                             int(ring.group(3), 16), int(ring.group(4)), int(ring.group(5)))
    sent = frames.get(number)
    if sent is None or len(sent) != 4 or sent[1] != 0x01 or sent[2] != ADDRESS_WINDOW or position != 3:
        return False, f"ring operation {number} byte {position} is not the data byte of a WINDOW read"
    if mask != 0xFF or expected not in BOUNDS or got == expected:
        return False, f"WINDOW read-back {got} against {expected} is not a missed clamp"
    return True, (f"first miss: WINDOW read-back {got} where the clamped write gives {expected} "
                  f"(ring operation {number})")


def run():
    work = Path(arguments.work).resolve() / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    root = Path(arguments.root).resolve()
    if not Path(arguments.netlist).exists():
        raise CheckError(f"{arguments.netlist} is missing")
    frames = ring_frames(root)
    test_mode_free(root)
    output = build_and_run(work, root, arguments.netlist)
    if arguments.expect == "pass":
        return judge_pass(output)
    return judge_clamp_miss(output, frames)


try:
    passed, figures = run()
except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
    passed, figures = False, f"cannot run: {error}"

print(f"CHECK window_{arguments.name}: {'PASS' if passed else 'FAIL'} {figures} ({arguments.netlist})")
sys.exit(0 if passed else 1)
