#!/usr/bin/env python3
# ============================================================================
# register_models.py
# The window check's register models against the kit's own cell models
# ============================================================================
#
# The window check replaces the kit's flop and clock gate models, which are
# UDPs that update in the active region, by models of the same function that
# update by nonblocking assignment. This check runs each replacement beside
# the kit's model of every cell that its name pattern matches, in Icarus,
# and compares the outputs at every half step of one walk that holds every
# sequence of N steps (a de Bruijn sequence). A step sets the data inputs,
# then the clock level, so no data input changes with a clock edge. Both
# models start at power-up, with an unknown state, and outputs are compared
# with four-state equality.
#
# The models are read from window_check.py itself (its REGISTER_CELLS table
# and register_model function), so the check follows that file. The kit's
# low, regular and super-low threshold models are one model under three
# names, so the regular one stands for all three. Every kit cell that a
# pattern matches is run; the verdict is on the cells that the given
# netlists use, and a difference in another cell is printed as a note.

import argparse
import ast
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts/signoff"))
import sim_models  # noqa: E402
from sim_models import CheckError  # noqa: E402

# The walk's order for each count of inputs, clock included: every sequence
# of that many steps appears in it
WALK_ORDER = {2: 6, 3: 5, 4: 4}

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose register cells are judged")
parser.add_argument("--spoil", choices=["icg-and", "dff-edge"],
                    help="spoil one model, which the check must then refuse")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


# ----------------------------------------------------------------------------
# Models of the window check
# ----------------------------------------------------------------------------

def window_check_models():
    """REGISTER_CELLS and register_model, as window_check.py defines them."""
    tree = ast.parse((HERE / "window_check.py").read_text())
    wanted = []
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == "REGISTER_CELLS" for t in node.targets):
            wanted.append(node)
        if isinstance(node, ast.FunctionDef) and node.name == "register_model":
            wanted.append(node)
    if len(wanted) != 2:
        raise CheckError("REGISTER_CELLS or register_model was not found in window_check.py")
    namespace = {}
    exec(compile(ast.Module(body=wanted, type_ignores=[]), "window_check.py", "exec"), namespace)
    cells = list(namespace["REGISTER_CELLS"])
    if arguments.spoil == "icg-and":
        cells = [(p, ports, edge, "ENA & SE" if p.startswith("ICG") else state, out)
                 for p, ports, edge, state, out in cells]
    if arguments.spoil == "dff-edge":
        cells = [(p, ports, "negedge" if p == r"DFFHQNx\d" else edge, state, out)
                 for p, ports, edge, state, out in cells]
    return cells, namespace["register_model"]


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

def de_bruijn(alphabet, order):
    """Every sequence of `order` symbols over range(alphabet), once each, cyclically."""
    sequence = []
    work = [0] * alphabet * order

    def step(t, p):
        if t > order:
            if order % p == 0:
                sequence.extend(work[1:p + 1])
        else:
            work[t] = work[t - p]
            step(t + 1, p)
            for symbol in range(work[t - p] + 1, alphabet):
                work[t] = symbol
                step(t + 1, t)

    step(1, 1)
    # The walk is cyclic: repeat its head so that every window appears in
    # the straight sequence too
    return sequence + sequence[:order - 1]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def bench(name, inputs, output, steps_file, count):
    data = [port for port in inputs if port != "CLK"]
    width = len(data)
    connect = ", ".join([f".{output}({{}})"] + [f".{port}({port})" for port in inputs])
    return f"""`timescale 1ns/1ps
module check_{name};
	reg [{width}:0] steps [0:{count - 1}];
	reg CLK;
	reg [{width - 1}:0] data;
	wire kit_out, model_out;
	integer i, misses;
{"".join(f"	wire {port} = data[{k}];{chr(10)}" for k, port in enumerate(data))}
	{name} kit ({connect.format("kit_out")});
	{name}__model model ({connect.format("model_out")});

	task compare(input integer step, input integer half);
		if (kit_out !== model_out) begin
			if (misses < 5) $display("MISS {name} step %0d half %0d: kit %b, model %b", step, half, kit_out, model_out);
			misses = misses + 1;
		end
	endtask

	initial begin
		$readmemh("{steps_file}", steps);
		misses = 0;
		CLK = 0;
		data = 0;
		#1;
		compare(-1, 0);
		for (i = 0; i < {count}; i = i + 1) begin
			data = steps[i][{width - 1}:0];
			#1 compare(i, 0);
			CLK = steps[i][{width}];
			#1 compare(i, 1);
		end
		if (misses == 0) $display("MODEL PASS {name} %0d steps", {count});
		else $display("MODEL FAIL {name} %0d misses", misses);
		$finish;
	end
endmodule
"""


def check_cell(work, name, ports, kit_module, model_text):
    port_list = ports.split(", ")
    output, inputs = port_list[0], port_list[1:]
    if "CLK" not in inputs:
        raise CheckError(f"{name} has no CLK input")
    alphabet = 2 ** len(inputs)
    order = WALK_ORDER.get(len(inputs))
    if order is None:
        raise CheckError(f"{name} has {len(inputs)} inputs, for which no walk order is set")
    walk = de_bruijn(alphabet, order)
    if len(walk) != alphabet ** order + order - 1:
        raise CheckError(f"the walk for {name} has {len(walk)} steps")
    cell_dir = work / name
    cell_dir.mkdir(parents=True, exist_ok=True)
    steps_file = cell_dir / "steps.hex"
    steps_file.write_text("".join(f"{symbol:x}\n" for symbol in walk))
    model = re.sub(rf"^module {name}\b", f"module {name}__model", model_text, flags=re.M)
    source = cell_dir / "check.v"
    source.write_text("\n\n".join([kit_module, model, bench(name, inputs, output, steps_file, len(walk))]) + "\n")
    return source, len(walk), order


def run():
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cells, register_model = window_check_models()
    kit_text = sim_models.cell_models(work).read_text()
    primitives = "\n\n".join(dict.fromkeys(re.findall(r"^primitive\b.*?^endprimitive\b", kit_text, re.S | re.M)))
    kit_modules = {m.group(1): m.group(0) for m in
                   re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(.*?^endmodule\b", kit_text, re.S | re.M)}

    used = set()
    for netlist in arguments.netlist:
        if not Path(netlist).exists():
            raise CheckError(f"{netlist} is missing")
        found = re.findall(r"^\s*((?:DFF|SDF|ICG|DHL|DLL)\w*)_ASAP7_75t_\w+\s", Path(netlist).read_text(), re.M)
        if not found:
            raise CheckError(f"{netlist} has no register cell")
        used |= {f"{base}_ASAP7_75t_R" for base in found}

    results = {}
    for pattern, ports, edge, next_state, output in cells:
        names = sorted(n for n in kit_modules if re.fullmatch(pattern + r"_ASAP7_75t_R", n))
        if not names:
            raise CheckError(f"no kit cell matches {pattern}")
        for name in names:
            kit_ports = " ".join(re.match(r"module\s+\w+\s*\(([^)]*)\)", kit_modules[name]).group(1).split())
            if kit_ports != ports:
                raise CheckError(f"{name} has ports ({kit_ports}), not ({ports})")
            model_text = register_model(name, ports, edge, next_state, output)
            source, count, order = check_cell(work, name, ports, kit_modules[name], model_text)
            binary = source.parent / "check.vvp"
            (source.parent / "kit_primitives.v").write_text("`timescale 1ns/1ps\n" + primitives + "\n")
            compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", f"check_{name}",
                                          str(source.parent / "kit_primitives.v"), str(source)],
                                         capture_output=True, text=True, timeout=arguments.timeout)
            if compile_run.returncode != 0:
                raise CheckError(f"iverilog failed on {name}: {compile_run.stderr.strip()[:400]}")
            sim = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                 timeout=arguments.timeout)
            (source.parent / "sim.log").write_text(sim.stdout + sim.stderr)
            verdict = re.search(rf"^MODEL (PASS|FAIL) {name}\b.*$", sim.stdout, re.M)
            if sim.returncode != 0 or not verdict:
                raise CheckError(f"the simulation of {name} ended without a verdict (see {source.parent}/sim.log)")
            for line in sim.stdout.splitlines():
                if line.startswith("MISS"):
                    print(line)
            note = "" if name in used else ", not used by the netlists"
            print(f"{verdict.group(0)} (walk of every {order}-step sequence{note})")
            results[name] = verdict.group(1) == "PASS"
    missing = used - set(results)
    if missing:
        raise CheckError(f"no model was run for {', '.join(sorted(missing))}")
    for name in sorted(set(results) - used):
        if not results[name]:
            print(f"NOTE {name} differs from its model and is not used by the netlists")
    return [results[name] for name in sorted(used)]


try:
    results = run()
    passed = bool(results) and all(results)
    figures = (f"{sum(results)} of {len(results)} register cells of the netlists equal to their models "
               f"({len(arguments.netlist)} netlist{'s' if len(arguments.netlist) > 1 else ''})")
except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
    passed, figures = False, f"cannot run: {error}"

print(f"CHECK register_models: {'PASS' if passed else 'FAIL'} {figures}")
sys.exit(0 if passed else 1)
