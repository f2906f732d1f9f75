#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of changed registers for the ECO
# ============================================================================

import argparse
import glob
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX.sub("", name)


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"outputs": set(), "block": False, "pins": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ]+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\S")


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in split_top(inner):
            bits.extend(split_bits(part))
        return bits
    return [normal_net(expression)]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end]
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def normal_net(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", expression)
        if not match:
            raise ValueError(f"cannot read net '{expression}'")
        return match.group(1) + (match.group(2) or "")
    constant = re.match(r"^\d+'([bhd])([0-9a-fA-F]+)$", expression)
    if constant:
        value = int(constant.group(2), {"b": 2, "h": 16, "d": 10}[constant.group(1)])
        if value not in (0, 1):
            raise ValueError(f"multi-bit constant '{expression}' in a scalar connection")
        return f"1'b{value}"
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?$", expression)
    if not match:
        raise ValueError(f"cannot read net '{expression}'")
    return match.group(1) + (match.group(2) or "")


def read_netlist(path, masters):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    cells = {}
    aliases = []
    inputs = set()
    widths = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("wire", "reg"):
            continue
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                widths[name] = (high, low)
            else:
                bits = [name]
            if keyword == "input":
                inputs.update(bits)
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = split_bits(left)
            right_bits = split_bits(right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"assign of unequal widths: {statement}")
            aliases.extend(zip(left_bits, right_bits))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ValueError(f"cannot read statement '{statement[:80]}'")
        master, name, ports = match.groups()
        if master not in masters:
            raise ValueError(f"cell {name} has master {master}, which no LEF defines")
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for port in split_top(ports):
            port = port.strip()
            port_match = re.match(r"\.(\w+)\s*\((.*)\)$", port, flags=re.S)
            if not port_match:
                raise ValueError(f"cannot read port '{port[:80]}' of {name}")
            pin, expression = port_match.groups()
            if not expression.strip():
                continue
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name] = {"master": master, "pins": pins}
    return cells, aliases, inputs


def split_statements(body):
    statements = []
    current = []
    index = 0
    start = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    return statements


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # A constant or a port name stands for the whole group
            if right.startswith("1'b") or not left.startswith("1'b") and right < left:
                left, right = right, left
            self.parent[right] = left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="changed register bits, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    lefs = []
    for pattern in arguments.lef:
        lefs.extend(sorted(glob.glob(pattern)))
    masters = read_lef_masters(lefs)
    cells, aliases, inputs = read_netlist(arguments.netlist, masters)

    nets = Nets()
    for left, right in aliases:
        nets.join(left, right)

    drivers = {}
    for name, cell in cells.items():
        master = masters[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin.split("[")[0] in master["outputs"]:
                root = nets.find(net)
                if root in drivers:
                    raise ValueError(f"net {root} has two drivers")
                drivers[root] = (name, pin)

    by_base = {}
    for name, cell in cells.items():
        if SEQUENTIAL.match(cell["master"]):
            base = base_name(name)
            if base in by_base:
                raise ValueError(f"register {base} appears twice")
            by_base[base] = name

    with open(arguments.registers) as file:
        registers = [line.strip() for line in file if line.strip()]
    if not registers:
        raise ValueError("no changed register was given")

    # Walk back from each changed register's D pin to registers, macros,
    # ports and constants
    cone = {}
    leaves = {}
    targets = []
    for register in registers:
        if register not in by_base:
            raise ValueError(f"changed register {register} is not in the netlist")
        cell = cells[by_base[register]]
        d_net = nets.find(cell["pins"]["D"])
        targets.append((register, d_net))
        stack = [d_net]
        while stack:
            net = stack.pop()
            if net in cone or net in leaves:
                continue
            if net.startswith("1'b"):
                leaves[net] = ("const", net[-1], "")
                continue
            if net not in drivers:
                if net in inputs:
                    leaves[net] = ("port", net, "")
                    continue
                raise ValueError(f"net {net} has no driver")
            driver, pin = drivers[net]
            master_name = cells[driver]["master"]
            master = masters[master_name]
            if master["block"] or SEQUENTIAL.match(master_name):
                kind = "macro" if master["block"] else "reg"
                leaves[net] = (kind, base_name(driver) if kind == "reg" else driver, pin)
                continue
            cone[net] = driver
            for input_pin, input_net in cells[driver]["pins"].items():
                if input_pin.split("[")[0] not in master["outputs"]:
                    stack.append(nets.find(input_net))

    # New names for the cone's cells and nets
    cone_cells = sorted(set(cone.values()))
    cell_names = {name: f"{arguments.prefix}_{index}" for index, name in enumerate(cone_cells)}
    net_names = {}
    for index, net in enumerate(sorted(cone)):
        net_names[net] = f"{arguments.prefix}_net_{index}"

    with open(arguments.tcl, "w") as file:
        file.write("# Generated by flow/eco_cones.py from the patched netlist\n")
        file.write(f"# {arguments.netlist}\n\n")
        file.write("set eco_leaves {\n")
        for net in sorted(leaves):
            kind, reference, pin = leaves[net]
            file.write(f"  {{{{{net}}} {kind} {{{reference}}} {{{pin}}}}}\n")
        file.write("}\n\nset eco_cells {\n")
        for name in cone_cells:
            cell = cells[name]
            connections = []
            for pin, net in sorted(cell["pins"].items()):
                root = nets.find(net)
                local = net_names.get(root, root)
                connections.append(f"{pin} {{{local}}}")
            file.write(f"  {{{cell_names[name]} {cell['master']} {{{' '.join(connections)}}} {{{name}}}}}\n")
        file.write("}\n\nset eco_targets {\n")
        for register, d_net in targets:
            local = net_names.get(d_net, d_net)
            file.write(f"  {{{{{register}}} {{{local}}}}}\n")
        file.write("}\n")

    kinds = {}
    for kind, _, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    masters_used = {}
    for name in cone_cells:
        master = cells[name]["master"]
        masters_used[master] = masters_used.get(master, 0) + 1
    summary = {
        "registers": len(registers),
        "cells_added": len(cone_cells),
        "nets_new": len(net_names),
        "leaves": kinds,
        "masters": dict(sorted(masters_used.items())),
    }
    with open(arguments.summary, "w") as file:
        json.dump(summary, file, indent=2)
        file.write("\n")
    print(json.dumps({key: summary[key] for key in ("registers", "cells_added", "nets_new", "leaves")}))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
