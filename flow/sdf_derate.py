#!/usr/bin/env python3
# ============================================================================
# sdf_derate.py
# Early and late derates applied to SDF delays
# ============================================================================

import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[\d.eE+-]*):(-?[\d.eE+-]*):(-?[\d.eE+-]*)\)")
IOPATH = re.compile(r"\(IOPATH\s")


def parse_derate(text):
    # side,kind,factor[,cell type]
    fields = text.split(",")
    if len(fields) not in (3, 4) or fields[0] not in ("early", "late") \
            or fields[1] not in ("cell", "net"):
        raise argparse.ArgumentTypeError(f"bad derate '{text}'")
    return fields[0], fields[1], float(fields[2]), fields[3] if len(fields) == 4 else None


def scale(value, factor):
    return value if value == "" else f"{float(value) * factor:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--derate", type=parse_derate, action="append", default=[])
    parser.add_argument("--early", action="store_true", help="early delays on both sides")
    arguments = parser.parse_args()

    factors = {}
    for side, kind, factor, cell_type in arguments.derate:
        factors[(side, kind, cell_type)] = factor

    def factor(side, kind, cell_type):
        return factors.get((side, kind, cell_type), factors.get((side, kind, None), 1.0))

    cell_type = None
    in_delay = False
    check_depth = 0
    counts = {"cell": 0, "net": 0}
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            stripped = line.lstrip()

            # Timing checks are dropped, so that the tool derives them from
            # the library at the slews of each side as it does unannotated
            if check_depth or stripped.startswith("(TIMINGCHECK"):
                check_depth += line.count("(") - line.count(")")
                continue

            # A blank before the last name of a condition keeps the tool's
            # reader from matching it to the library's sdf_cond, which
            # leaves that arc with the unconditional delay, so conditions
            # are written without blanks
            if stripped.startswith("(COND"):
                expression, iopath, rest = stripped[len("(COND"):].partition("(IOPATH")
                line = line[:len(line) - len(stripped)] + "(COND " + "".join(expression.split()) \
                    + ("\n" if not iopath else " " + iopath + rest)
            if stripped.startswith("(CELLTYPE"):
                cell_type = stripped.split('"')[1]
            elif stripped.startswith("(DELAY"):
                in_delay = True

            kind = None
            if in_delay and stripped.startswith("(INTERCONNECT"):
                kind = "net"
            elif in_delay and IOPATH.search(stripped):
                kind = "cell"
            if kind:
                early = factor("early", kind, cell_type)
                late = factor("late", kind, cell_type)
                if arguments.early:
                    line = TRIPLE.sub(lambda match: "(%s:%s:%s)" % (
                        scale(match.group(1), early), match.group(2), scale(match.group(1), early)), line)
                else:
                    line = TRIPLE.sub(lambda match: "(%s:%s:%s)" % (
                        scale(match.group(1), early), match.group(2), scale(match.group(3), late)), line)
                counts[kind] += 1
            target.write(line)

    if not counts["cell"] or not counts["net"]:
        print(f"sdf_derate: {arguments.input} holds {counts['cell']} cell and {counts['net']} net delays",
              file=sys.stderr)
        return 1
    print(f"sdf_derate: {counts['cell']} cell and {counts['net']} net delays derated into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
