# ============================================================================
# sim_models.py
# Run-time simulation copies of kit and RTL files
# ============================================================================

import json
import os
import re
import subprocess
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLD_FLAVOURS = ["L", "R", "SL"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Store macro model
# ----------------------------------------------------------------------------

def store_macro_model(work):
    """Copy the kit's fakeram_256x64 model with its write and specify fixed."""
    source = (KIT_VERILOG / "fakeram_256x64.v").read_text()

    # The kit's write ORs the new word into the old one, so a word written
    # over an unknown one stays unknown. A write must replace the word.
    broken_write = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if broken_write not in source:
        raise CheckError("the kit's fakeram_256x64 write no longer reads as expected")
    source = source.replace(broken_write, "mem[addr_in] <= wd_in;")

    # Icarus rejects the edge-sensitive path without a data source
    source, count = re.subn(r"\n\s*specify.*?endspecify", "", source, flags=re.S)
    if count != 1:
        raise CheckError("the kit's fakeram_256x64 specify block was not found")

    path = Path(work) / "fakeram_256x64.v"
    path.write_text(source)
    return path


# ----------------------------------------------------------------------------
# Standard cell models
# ----------------------------------------------------------------------------

def delayed_inputs(module):
    """Drive a cell's delayed_* inputs, which only its specify block set."""
    names = sorted(set(re.findall(r"\bdelayed_(\w+)", module)))
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
    return re.sub(r"^endmodule\b", assigns + "endmodule", module, flags=re.M)


def cell_models(work, netlist=None):
    """Kit RVT cell models, copied for every threshold flavour, without specify."""
    primitives = []
    modules = []
    for group in CELL_GROUPS:
        matches = sorted(KIT_VERILOG.glob(f"stdcell/asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            raise CheckError(f"expected one kit model file for {group}, found {len(matches)}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", matches[0].read_text(), flags=re.S)
        primitives += re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M)
        modules += [delayed_inputs(module)
                    for module in re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)]

    # UDPs appear in several files under the same name
    unique = {}
    for primitive in primitives:
        name = re.match(r"primitive\s+(\w+)", primitive).group(1)
        unique.setdefault(name, primitive)

    lines = ["`timescale 1ns/1ps"] + list(unique.values())
    for flavour in THRESHOLD_FLAVOURS:
        for module in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module))

    # Taps, fill and decap have no model and no function
    if netlist:
        used = set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
        lines += [f"module {name} ();\nendmodule" for name in sorted(used)]

    path = Path(work) / "asap7_cells.v"
    path.write_text("\n\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# RTL for Icarus
# ----------------------------------------------------------------------------

def unroll_int_loops(text):
    """Unroll 'for (int v = A; v < B; v++) begin ... end' loops."""
    header = re.compile(r"for \(int (\w+) = (\d+); \1 < (\d+); \1\+\+\) begin\b")
    keyword = re.compile(r"\b(begin|end)\b")
    pieces = []
    position = 0
    count = 0
    while True:
        match = header.search(text, position)
        if not match:
            break
        depth = 1
        cursor = match.end()
        while depth:
            token = keyword.search(text, cursor)
            if not token:
                raise CheckError("unbalanced begin and end in a loop")
            depth += 1 if token.group(1) == "begin" else -1
            cursor = token.end()
        body = text[match.end():token.start()]
        variable = match.group(1)
        first = int(match.group(2))
        last = int(match.group(3))
        copies = [re.sub(rf"\b{variable}\b", str(value), body) for value in range(first, last)]
        pieces.append(text[position:match.start()])
        pieces.append("begin" + "".join(copies) + "end")
        position = cursor
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def rewrite_inside(text):
    """Rewrite 'x inside {A, B}' over plain constants as '(x == A || x == B)'."""
    def equality(match):
        items = [item.strip() for item in match.group(2).split(",")]
        if any(not re.fullmatch(r"\w+", item) for item in items):
            raise CheckError(f"inside over a range or pattern: {match.group(0)}")
        return "(" + " || ".join(f"{match.group(1)} == {item}" for item in items) + ")"
    return re.subn(r"(\w+)\s+inside\s*\{([^}]*)\}", equality, text)


# Constructs of the RTL that Icarus 13 rejects, each with the rewrite that the
# build copy gets. Both rewrites keep the four-state meaning: 'inside' over
# constants without X or Z is a chain of equalities, and a constant-bound
# loop is the same statements in order.
ICARUS_REWRITES = {
    "rtl/mnc_solver_engine.sv": ("'inside' operator (sorry: not supported)", rewrite_inside),
    "rtl/mnc_ring.sv": ("part select of an unpacked array element indexed by a loop "
                        "variable in always_ff (elaboration assertion)", unroll_int_loops),
}


def rtl_sources(work, root="."):
    """design.json sources, with build copies of the files Icarus rejects."""
    design = json.loads((Path(root) / "design.json").read_text())
    sources = []
    notes = []
    for name in design["files"]:
        if name in ICARUS_REWRITES:
            construct, rewrite = ICARUS_REWRITES[name]
            text, count = rewrite((Path(root) / name).read_text())
            if count == 0:
                raise CheckError(f"{name}: the rewrite for {construct} no longer matches")
            copy = Path(work) / Path(name).name
            copy.write_text(text)
            sources.append(copy)
            notes.append(f"{name} ({count}x {construct})")
        else:
            sources.append(Path(root) / name)
    return sources, notes


# ----------------------------------------------------------------------------
# Icarus runs
# ----------------------------------------------------------------------------

def icarus(work, top, sources, plusargs, timeout, log_name):
    """Compile and run one Icarus simulation; return its output."""
    image = Path(work) / f"{log_name}.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(s) for s in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    (Path(work) / f"{log_name}.compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line.lower() or "assert" in line.lower()]
        raise CheckError(f"iverilog failed: {'; '.join(errors[:3]) or result.returncode}")

    result = subprocess.run(["vvp", "-n", str(image)] + plusargs,
                            capture_output=True, text=True, timeout=timeout)
    output = result.stdout + result.stderr
    (Path(work) / f"{log_name}.log").write_text(output)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}")
    return output
