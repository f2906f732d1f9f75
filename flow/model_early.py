#!/usr/bin/env python3
# ============================================================================
# model_early.py
# Early companion of a timing model for hold analysis
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{\n\s*direction : output;')
TABLE = re.compile(r'((?:cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\(")([^"]+)("\);)')


def output_blocks(text):
    # Text of every output pin group, by pin name
    blocks = {}
    starts = list(PIN.finditer(text))
    for number, match in enumerate(starts):
        end = text.find("\n    pin(", match.end())
        end = text.find("\n    }\n    }", match.end()) if end < 0 else end
        blocks[match.group(1)] = (match.start(), end)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late", help="model with late delays")
    parser.add_argument("early", help="model written from early delays on both sides")
    parser.add_argument("output")
    parser.add_argument("--library-name", required=True)
    arguments = parser.parse_args()

    late = open(arguments.late).read()
    early = open(arguments.early).read()
    late_blocks = output_blocks(late)
    early_blocks = output_blocks(early)
    if not late_blocks or set(late_blocks) != set(early_blocks):
        print("model_early: the two models have different output pins", file=sys.stderr)
        return 1

    # Setup and hold constraints stay those of the late model, which holds
    # both sides of each check. Only the output delay tables are early.
    pieces = []
    last = 0
    tables = 0
    for name, (start, end) in sorted(late_blocks.items(), key=lambda item: item[1][0]):
        early_start, early_end = early_blocks[name]
        early_tables = [(match.group(2), match.group(3)) for match in TABLE.finditer(early[early_start:early_end])]
        late_block = late[start:end]
        late_axes = [match.group(2) for match in TABLE.finditer(late_block)]
        if late_axes != [axis for axis, _ in early_tables]:
            print(f"model_early: {name} has different tables in the two models", file=sys.stderr)
            return 1
        values = iter(values for _, values in early_tables)
        block = TABLE.sub(lambda match: match.group(1) + next(values) + match.group(4), late_block)
        tables += len(early_tables)
        pieces.append(late[last:start])
        pieces.append(block)
        last = end
    pieces.append(late[last:])

    text = "".join(pieces)
    text, count = re.subn(r"^library \((\w+)\)", f"library ({arguments.library_name})", text, count=1)
    if count != 1:
        print(f"model_early: {arguments.late} has no library group", file=sys.stderr)
        return 1
    open(arguments.output, "w").write(text)
    print(f"model_early: {tables} output tables of {len(late_blocks)} pins taken from {arguments.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
