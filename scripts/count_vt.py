#!/usr/bin/env python3
# ------------------------------------------------------------------
# count_vt.py   instance count by threshold flavour of a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
BARRED = {"SLVT", "SRAM-Vt"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
MACROS = {"fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64"}
SKIPPED = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
           "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9][0-9_]*(?:'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+)?|'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{}#;,.:=+\-*/?~&|^!<>@])
""", re.S | re.X)


class Unparsed(Exception):
    pass


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: cannot read '{text[position:position + 20].strip()}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "directive", "attribute"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def skip_group(stream, opening, closing, line):
    depth = 1
    for kind, value, _ in stream:
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return
    raise Unparsed(f"line {line}: '{opening}' is never closed")


def skip_statement(stream, line):
    for _, value, _ in stream:
        if value == ";":
            return
    raise Unparsed(f"line {line}: statement has no ';'")


# Modules and their instances, as {module: Counter(cell type)}
def parse(text):
    modules = {}
    current = None
    stream = tokens(text)
    for kind, value, line in stream:
        if value == "module":
            kind, name, line = next(stream, (None, None, line))
            if kind not in ("name", "escaped"):
                raise Unparsed(f"line {line}: module without a name")
            current = modules.setdefault(name, Counter())
            skip_statement(stream, line)
        elif value == "endmodule":
            current = None
        elif current is None:
            raise Unparsed(f"line {line}: '{value}' outside a module")
        elif value in SKIPPED:
            skip_statement(stream, line)
        elif kind in ("name", "escaped"):
            cell = value
            kind, value, line = next(stream, (None, None, line))
            if value == "#":
                kind, value, line = next(stream, (None, None, line))
                if value != "(":
                    raise Unparsed(f"line {line}: parameters of {cell} without '('")
                skip_group(stream, "(", ")", line)
                kind, value, line = next(stream, (None, None, line))
            if kind not in ("name", "escaped"):
                raise Unparsed(f"line {line}: '{cell} {value}' is no cell instance")
            kind, value, line = next(stream, (None, None, line))
            if value != "(":
                raise Unparsed(f"line {line}: instance of {cell} without its connections")
            skip_group(stream, "(", ")", line)
            kind, value, line = next(stream, (None, None, line))
            if value != ";":
                raise Unparsed(f"line {line}: instance of {cell} not ended by ';'")
            current[cell] += 1
        else:
            raise Unparsed(f"line {line}: unexpected '{value}'")
    return modules


# Leaf cells of the top, expanding any hierarchy the netlist keeps
def flatten(modules, top):
    leaves = Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell).items():
                leaves[leaf] += count * inner
        else:
            leaves[cell] += count
    return leaves


def main():
    parser = argparse.ArgumentParser(description="Count the instances of a netlist by Vt flavour.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; default: the one no other module instantiates")
    parser.add_argument("--report", help="file for the report; default: standard output only")
    args = parser.parse_args()

    try:
        modules = parse(Path(args.netlist).read_text())
    except (OSError, Unparsed) as error:
        sys.exit(f"count_vt: {args.netlist}: {error}")

    used = {cell for cells in modules.values() for cell in cells}
    tops = [args.top] if args.top else [name for name in modules if name not in used]
    if len(tops) != 1 or tops[0] not in modules:
        sys.exit(f"count_vt: {args.netlist}: cannot tell the top module among {sorted(modules)}")
    top = tops[0]
    leaves = flatten(modules, top)

    flavours = Counter()
    macros = Counter()
    unknown = Counter()
    barred = Counter()
    for cell, count in leaves.items():
        match = CELL_NAME.match(cell)
        if match:
            flavour = FLAVOURS[match.group(1)]
            flavours[flavour] += count
            if flavour in BARRED:
                barred[cell] += count
        elif cell in MACROS:
            macros[cell] += count
        else:
            unknown[cell] += count

    cells = sum(flavours.values())
    lines = [f"netlist   {args.netlist}", f"top       {top}", ""]
    lines.append(f"{'flavour':<10}{'instances':>10}{'share':>9}")
    for flavour in FLAVOURS.values():
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        lines.append(f"{flavour:<10}{flavours[flavour]:>10}{share:>8.1f}%")
    lines.append(f"{'cells':<10}{cells:>10}")
    lines.append("")
    lines.append(f"{'macro':<22}{'instances':>10}")
    for cell in sorted(MACROS):
        lines.append(f"{cell:<22}{macros[cell]:>10}")
    for cell, count in sorted(barred.items()):
        lines.append(f"barred    {cell} {count}")
    for cell, count in sorted(unknown.items()):
        lines.append(f"unknown   {cell} {count}")

    verdict = "PASS"
    if barred:
        verdict = f"FAIL: {sum(barred.values())} SLVT or SRAM-Vt instances"
    elif unknown:
        verdict = f"FAIL: {sum(unknown.values())} instances of cells that are neither kit cells nor macros"
    elif not cells:
        verdict = "FAIL: no standard cell found"
    lines += ["", f"vt check  {verdict}"]

    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
