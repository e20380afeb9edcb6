#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_split.py   count and area by Vt flavour of a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from count_vt import BARRED, CELL_NAME, FLAVOURS, MACROS, Unparsed, flatten, parse

MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)\s*$")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;\s*$")


# Area of every cell and macro of the library set, in um2
def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            if match := MACRO_SIZE.match(line):
                name = match.group(1)
            elif name and (match := SIZE.match(line)):
                areas[name] = float(match.group(1)) * float(match.group(2))
                name = None
    return areas


def main():
    parser = argparse.ArgumentParser(description="Split the cells of a netlist by Vt flavour, "
                                                 "by count with count_vt.py's reader and by area.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        modules = parse(Path(args.netlist).read_text())
        areas = cell_areas(args.lef)
    except (OSError, Unparsed) as error:
        sys.exit(f"vt_split: {error}")
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"vt_split: {args.netlist}: cannot tell the top module among {sorted(modules)}")
    leaves = flatten(modules, tops[0])

    count = Counter()
    area = Counter()
    problems = []
    for cell, instances in sorted(leaves.items()):
        match = CELL_NAME.match(cell)
        flavour = FLAVOURS[match.group(1)] if match else "macro" if cell in MACROS else None
        if flavour is None:
            problems.append(f"{instances} instances of {cell}, neither a kit cell nor a macro")
            continue
        if cell not in areas:
            problems.append(f"{cell} has no SIZE in the LEF files")
            continue
        if flavour in BARRED:
            problems.append(f"{instances} {flavour} instances of {cell}")
        count[flavour] += instances
        area[flavour] += instances * areas[cell]

    cells = sum(count[flavour] for flavour in FLAVOURS.values())
    cell_area = sum(area[flavour] for flavour in FLAVOURS.values())
    lines = [f"netlist   {args.netlist}", f"top       {tops[0]}", "",
             f"{'flavour':<10}{'instances':>10}{'share':>9}{'area um2':>12}{'share':>9}"]
    for flavour in list(FLAVOURS.values()) + ["macro"]:
        share = 100.0 * count[flavour] / cells if cells and flavour != "macro" else None
        area_share = 100.0 * area[flavour] / cell_area if cell_area and flavour != "macro" else None
        lines.append(f"{flavour:<10}{count[flavour]:>10}"
                     f"{f'{share:.1f}%' if share is not None else '':>9}"
                     f"{area[flavour]:>12.1f}"
                     f"{f'{area_share:.1f}%' if area_share is not None else '':>9}")
    lines.append(f"{'cells':<10}{cells:>10}{'':>9}{cell_area:>12.1f}")
    lines.append("")
    lines += [f"problem   {problem}" for problem in problems]
    slvt = count["SLVT"] + count["SRAM-Vt"]
    lines.append(f"SLVT and SRAM-Vt instances: {slvt}")
    verdict = "PASS" if not problems and cells else "FAIL"
    lines.append(f"vt split  {verdict}")

    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
