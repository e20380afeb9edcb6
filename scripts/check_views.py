#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py   hand-off LEF and Liberty against the block timing
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

# The Liberty model and the block timing come from the same database,
# parasitics and delay calculation, so they differ only by rounding:
# the model prints 5 decimals in ps, the timing file 5, and OpenSTA
# keeps times as single-precision seconds, about 0.0001 ps at 2.5 ns.
# Clock-to-output is read from a load table whose axis is that of the
# driving cell, along which OpenSTA interpolates linearly too, so the
# lookup adds no error of its own. Any real fault (another corner,
# another SPEF or database, a lost arc) moves a figure by several ps,
# while the 8 ps hold uncertainty is the smallest margin that a chip
# timing run with the model must trust. 0.5 ps lies far above the
# rounding and far below both.
TOLERANCE_PS = 0.5
CAPACITANCE_TOLERANCE_FF = 0.0002
EDGE_UM = 0.0005

# Interface prefixes, as the constraints and the floorplan use them
GROUPS = (
    ("west_id", "west_id_"),
    ("west_rreq", "west_rreq_"),
    ("west_rrsp", "west_rrsp_"),
    ("west_sadd", "west_sadd_"),
    ("east_pool", "east_pool_"),
    ("east_drain", "east_drain_"),
    ("east_grad", "east_grad_"),
    ("ahb", "ahb_"),
    ("reset", "rst_"),
    ("scan", "scan_"),
    ("clock", "clk_"),
)
SUPPLY_GROUP = "supply"

# Ports that carry no timing in func mode, where set_case_analysis
# holds them at 0. The unread inputs of the sign-off configuration are
# added to them. Every other signal port that is no clock must have an
# arc on both sides, so that a view and a timing run that both lost
# their constraints cannot pass.
CONSTANT = {"scan_en", "scan_mode"}
CORNERS = ("slow", "typical", "fast")


class Unparsed(Exception):
    pass


def group_of(port, kind):
    if kind in ("power", "ground"):
        return SUPPLY_GROUP
    found = [name for name, prefix in GROUPS if port.startswith(prefix)]
    return found[0] if len(found) == 1 else None


# ------------------------------------------------------------------
# Block timing file of scripts/view_timing.tcl
# ------------------------------------------------------------------

def read_timing(path):
    timing = {"ports": {}, "loads": {}, "checks": {}, "outputs": {}, "through": set(), "die": None,
              "corner": None}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if ended:
            raise Unparsed(f"{path} line {number}: text after 'end'")
        try:
            if words == ["end"]:
                ended = True
            elif words[0] == "corner" and len(words) == 2:
                timing["corner"] = words[1]
            elif words[0] == "die" and len(words) == 3:
                timing["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "port" and len(words) == 4:
                timing["ports"][words[1]] = (words[2], words[3])
            elif words[0] == "load" and len(words) == 3:
                timing["loads"][words[1]] = float(words[2])
            elif words[0] == "check" and len(words) == 7 and words[2] in ("setup", "hold"):
                timing["checks"][tuple(words[1:6])] = float(words[6])
            elif words[0] == "clock_output" and len(words) == 6:
                timing["outputs"][tuple(words[1:5])] = float(words[5])
            elif words[0] == "through" and len(words) == 4:
                timing["through"].add((words[1], words[2]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unparsed(f"{path} line {number}: cannot read '{line}'")
    if not ended:
        raise Unparsed(f"{path}: no 'end' line, the file is cut short")
    if timing["die"] is None or not timing["ports"]:
        raise Unparsed(f"{path}: no die or port lines")
    return timing


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$')
GROUP_CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^;"\s]+)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


def parse_liberty(path):
    """Groups as (kind, name, attributes, children), one line at a time."""
    root = ("root", "", {}, [])
    stack = [root]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := GROUP_OPEN.match(line):
            group = (match.group(1), match.group(2), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif GROUP_CLOSE.match(line):
            if len(stack) == 1:
                raise Unparsed(f"{path} line {number}: '}}' closes no group")
            stack.pop()
        elif match := SIMPLE.match(line):
            stack[-1][2][match.group(1)] = match.group(2).strip('"')
        elif match := COMPLEX.match(line):
            stack[-1][2][match.group(1)] = match.group(2)
        else:
            raise Unparsed(f"{path} line {number}: cannot read '{line.strip()}'")
    if len(stack) != 1:
        raise Unparsed(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.strip().strip('"').replace('"', "").split(",") if value.strip()]


LIBERTY_ARC_TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                      "rise_transition", "fall_transition"}


def read_pin(group, pins, path):
    kind, name, attributes, children = group
    pin = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
           "capacitance": float(attributes.get("capacitance", "nan")), "checks": {}, "tables": {},
           "tree": 0, "through": set()}
    for timing in children:
        if timing[0] != "timing":
            raise Unparsed(f"{path}: pin {name} holds a '{timing[0]}' group")
        _, _, arc, tables = timing
        timing_type = arc.get("timing_type", "combinational")
        related = arc.get("related_pin")
        table_kinds = {table[0] for table in tables}
        if not table_kinds <= LIBERTY_ARC_TABLES:
            raise Unparsed(f"{path}: pin {name} timing holds {sorted(table_kinds - LIBERTY_ARC_TABLES)}")
        if match := re.fullmatch(r"(setup|hold)_(rising|falling)", timing_type):
            check, edge = match.group(1), "rise" if match.group(2) == "rising" else "fall"
            for table in tables:
                if table[0] in ("rise_constraint", "fall_constraint"):
                    values = numbers(table[2].get("values", ""))
                    if len(values) != 1:
                        raise Unparsed(f"{path}: pin {name} {timing_type} is not a scalar")
                    pin["checks"][(check, related, edge, table[0].split("_")[0])] = values[0]
        elif timing_type in ("rising_edge", "falling_edge"):
            edge = "rise" if timing_type == "rising_edge" else "fall"
            for table in tables:
                if table[0] in ("cell_rise", "cell_fall"):
                    loads = numbers(table[2].get("index_1", ""))
                    values = numbers(table[2].get("values", ""))
                    if len(loads) != len(values) or len(loads) < 2:
                        raise Unparsed(f"{path}: pin {name} {table[0]} has {len(loads)} loads, "
                                       f"{len(values)} values")
                    pin["tables"][(related, edge, table[0].split("_")[1])] = (loads, values)
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            pin["tree"] += 1
        elif timing_type == "combinational":
            pin["through"].add(related)
        else:
            raise Unparsed(f"{path}: pin {name} has timing type '{timing_type}'")
    if name in pins:
        raise Unparsed(f"{path}: pin {name} appears twice")
    pins[name] = pin


def read_liberty(path):
    root = parse_liberty(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    _, library_name, attributes, children = libraries[0]
    liberty = {"name": library_name, "time_unit": attributes.get("time_unit"),
               "capacitance_unit": attributes.get("capacitive_load_unit"),
               "voltage": attributes.get("nom_voltage"), "temperature": attributes.get("nom_temperature"),
               "cells": [], "pins": {}}
    for group in children:
        if group[0] == "cell":
            liberty["cells"].append(group[1])
            for member in group[3]:
                if member[0] == "pin":
                    read_pin(member, liberty["pins"], path)
                elif member[0] == "bus":
                    for bit in member[3]:
                        if bit[0] != "pin":
                            raise Unparsed(f"{path}: bus {member[1]} holds a '{bit[0]}' group")
                        read_pin(bit, liberty["pins"], path)
                else:
                    raise Unparsed(f"{path}: cell {group[1]} holds a '{member[0]}' group")
        elif group[0] not in ("lu_table_template", "type"):
            raise Unparsed(f"{path}: library holds a '{group[0]}' group")
    return liberty


# Linear in load, and linear beyond the ends, as OpenSTA looks it up
def lookup(loads, values, load):
    index = 0
    while index < len(loads) - 2 and load > loads[index + 1]:
        index += 1
    low, high = loads[index], loads[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(path):
    lef = {"size": None, "macros": [], "pins": {}}
    pin = None
    layer = None
    context = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = context[-1] if context else None
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS") \
                and words[-1] == ";":
            continue
        if words == ["UNITS"] or words == ["PORT"] or words == ["OBS"]:
            context.append(keyword)
            layer = None
        elif keyword == "MACRO" and len(words) == 2:
            lef["macros"].append(words[1])
            context.append("MACRO")
        elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and where == "MACRO":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2 and where == "MACRO":
            pin = {"direction": None, "use": None, "layers": set(), "rects": []}
            lef["pins"][words[1]] = pin
            context.append(("PIN", words[1]))
        elif keyword in ("DIRECTION", "USE") and len(words) == 3 and isinstance(where, tuple):
            pin[keyword.lower()] = words[1]
        elif keyword == "LAYER" and len(words) == 3 and where in ("PORT", "OBS"):
            layer = words[1]
            if where == "PORT":
                pin["layers"].add(layer)
        elif keyword == "RECT" and len(words) == 6 and where in ("PORT", "OBS") and layer:
            if where == "PORT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif keyword == "END" and len(words) == 1 and where in ("PORT", "OBS"):
            context.pop()
        elif keyword == "END" and len(words) == 2 and words[1] == "UNITS" and where == "UNITS":
            context.pop()
        elif keyword == "END" and len(words) == 2 and isinstance(where, tuple) and where[1] == words[1]:
            context.pop()
            pin = None
        elif keyword == "END" and len(words) == 2 and where == "MACRO" and words[1] in lef["macros"]:
            context.pop()
        elif words == ["END", "LIBRARY"] and not context:
            pass
        else:
            raise Unparsed(f"{path} line {number}: cannot read '{line.strip()}'")
    if context:
        raise Unparsed(f"{path}: {context[-1]} is never ended")
    return lef


def pin_side(rects, width, height):
    sides = set()
    for x1, y1, x2, y2 in rects:
        touched = [side for side, gap in (("west", x1), ("east", width - x2),
                                          ("south", y1), ("north", height - y2)) if abs(gap) <= EDGE_UM]
        sides.add(touched[0] if len(touched) == 1 else "none")
    return sides.pop() if len(sides) == 1 else "mixed"


# ------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.misses = []

    def line(self, passed, text, misses=()):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")
        for miss in misses:
            self.misses.append(miss)
            self.lines.append(f"      miss: {miss}")


# Edge of the longest planned prefix that the port name starts with
def planned_side(name, targets):
    found = [(len(prefix), key.split("_")[0]) for key, prefixes in targets["pins"].items()
             if isinstance(prefixes, list) for prefix in prefixes if name.startswith(prefix)]
    return max(found)[1] if found else None


def check_lef(report, lef, timing, targets):
    width, height = timing["die"]
    misses = []
    if lef["macros"] != ["invar_emb"]:
        misses.append(f"macros {lef['macros']}, not invar_emb alone")
    if lef["size"] is None or abs(lef["size"][0] - width) > EDGE_UM or abs(lef["size"][1] - height) > EDGE_UM:
        misses.append(f"size {lef['size']} against the die {width:.3f} x {height:.3f} um")
    frozen = targets["outline"]["die_um"]
    if abs(width - frozen[0]) > EDGE_UM or abs(height - frozen[1]) > EDGE_UM:
        misses.append(f"die {width:.3f} x {height:.3f} um against the frozen {frozen[0]} x {frozen[1]} um")
    report.line(not misses, f"lef        size {lef['size'][0] if lef['size'] else '-'} x "
                f"{lef['size'][1] if lef['size'] else '-'} um, die {width:.3f} x {height:.3f} um", misses)

    signal_layers = set(targets["layers"]["signal_pin_layers"])
    supply_layers = set(targets["layers"]["supply_pin_layers"])
    extra = sorted(set(lef["pins"]) - set(timing["ports"]))
    if extra:
        report.line(False, f"lef        {len(extra)} pins that the block does not have",
                    [f"lef pin {name} is no port of the block" for name in extra[:10]])

    for group in [name for name, _ in GROUPS] + [SUPPLY_GROUP]:
        ports = {name: info for name, info in timing["ports"].items() if group_of(name, info[1]) == group}
        misses = []
        if not ports:
            misses.append(f"group {group} has no port in the block")
        found_sides, found_layers = set(), set()
        for name, (direction, kind) in sorted(ports.items()):
            pin = lef["pins"].get(name)
            if pin is None:
                misses.append(f"port {name} is not in the LEF")
                continue
            if (pin["direction"] or "").lower() != direction:
                misses.append(f"port {name} is {pin['direction']} in the LEF, {direction} in the block")
            if not pin["layers"] or not pin["rects"]:
                misses.append(f"port {name} has no layer or shape in the LEF")
                continue
            found_layers |= pin["layers"]
            if group == SUPPLY_GROUP:
                if pin["layers"] != supply_layers:
                    misses.append(f"supply {name} on {sorted(pin['layers'])}, planned {sorted(supply_layers)}")
                continue
            if not pin["layers"] <= signal_layers:
                misses.append(f"port {name} on {sorted(pin['layers'])}, outside {sorted(signal_layers)}")
            side = pin_side(pin["rects"], width, height)
            planned = planned_side(name, targets)
            found_sides.add(side)
            if planned is None:
                misses.append(f"port {name} has no planned edge")
            elif side != planned:
                misses.append(f"port {name} on the {side} edge, planned {planned}")
        where = "no edge" if group == SUPPLY_GROUP else "/".join(sorted(found_sides)) or "-"
        report.line(not misses, f"lef        {group:<11} {len(ports):>4} ports  {where:<6} "
                    f"{'/'.join(sorted(found_layers)) or '-'}", misses)


def worst(values):
    return f"{max(values):9.2f}" if values else f"{'-':>9}"


def check_liberty(report, corner, liberty, timing, untimed):
    misses = []
    if liberty["name"] != f"invar_emb_{corner}":
        misses.append(f"library {liberty['name']}, not invar_emb_{corner}")
    if liberty["cells"] != ["invar_emb"]:
        misses.append(f"cells {liberty['cells']}, not invar_emb alone")
    if liberty["time_unit"] != "1ps" or liberty["capacitance_unit"] != "1,fF":
        misses.append(f"units {liberty['time_unit']} and {liberty['capacitance_unit']}, not 1ps and 1,fF")
    if timing["corner"] != corner:
        misses.append(f"block timing is of corner {timing['corner']}")
    report.line(not misses, f"liberty    {corner:<8} {liberty['name']}, {liberty['voltage']} V, "
                f"{liberty['temperature']} C, {len(liberty['pins'])} pins", misses)

    extra = sorted(set(liberty["pins"]) - set(timing["ports"]))
    if extra:
        report.line(False, f"liberty    {corner:<8} {len(extra)} pins that the block does not have",
                    [f"{corner} pin {name} is no port of the block" for name in extra[:10]])
    through_view = {(related, name) for name, pin in liberty["pins"].items() for related in pin["through"]}
    if through_view or timing["through"]:
        report.line(through_view == timing["through"],
                    f"timing     {corner:<8} input-to-output paths: {len(through_view)} in the view, "
                    f"{len(timing['through'])} in the block",
                    [f"{corner} {a} to {b} in one only" for a, b in sorted(through_view ^ timing["through"])][:10])

    timed_ports = {key[0] for key in timing["checks"]} | {key[0] for key in timing["outputs"]}
    for group, _ in GROUPS:
        ports = {name: info for name, info in timing["ports"].items() if group_of(name, info[1]) == group}
        misses = []
        figures = {"setup": ([], []), "hold": ([], []), "output": ([], [])}
        difference = 0.0
        arcs = 0
        if not ports:
            misses.append(f"group {group} has no port in the block")
        for name, (direction, kind) in sorted(ports.items()):
            pin = liberty["pins"].get(name)
            if pin is None:
                misses.append(f"{corner} port {name} is not in the Liberty")
                continue
            timed = name in timed_ports
            if kind != "clock" and name not in untimed and not timed:
                misses.append(f"{corner} port {name} has no setup, hold or clock-to-output in the block timing")
            if name in untimed and (timed or pin["checks"] or pin["tables"]):
                misses.append(f"{corner} port {name} is timed, though it is unread or held constant")
            if pin["direction"] != direction:
                misses.append(f"{corner} port {name} is {pin['direction']} in the Liberty, {direction} in the block")
            if pin["clock"] != (kind == "clock"):
                misses.append(f"{corner} port {name} clock attribute {pin['clock']}, block kind {kind}")
            load = timing["loads"].get(name)
            if load is None:
                misses.append(f"{corner} port {name} has no load in the block timing")
                continue
            if abs(pin["capacitance"] - load) > CAPACITANCE_TOLERANCE_FF:
                misses.append(f"{corner} port {name} capacitance {pin['capacitance']:.4f} fF, "
                              f"block {load:.4f} fF")

            # Setup and hold
            own = {key[1:]: value for key, value in timing["checks"].items() if key[0] == name}
            for key in sorted(set(own) | set(pin["checks"])):
                if key not in own or key not in pin["checks"]:
                    misses.append(f"{corner} {name} {' '.join(key)} in the "
                                  f"{'view' if key in pin['checks'] else 'block timing'} only")
                    continue
                arcs += 1
                view, block = pin["checks"][key], own[key]
                figures[key[0]][0].append(view)
                figures[key[0]][1].append(block)
                difference = max(difference, abs(view - block))
                if abs(view - block) > TOLERANCE_PS:
                    misses.append(f"{corner} {name} {' '.join(key)}: view {view:.3f} ps, "
                                  f"block {block:.3f} ps")

            # Clock to output
            own = {key[1:]: value for key, value in timing["outputs"].items() if key[0] == name}
            for key in sorted(set(own) | set(pin["tables"])):
                if key not in own or key not in pin["tables"]:
                    misses.append(f"{corner} {name} clock-to-output {' '.join(key)} in the "
                                  f"{'view' if key in pin['tables'] else 'block timing'} only")
                    continue
                arcs += 1
                view, block = lookup(*pin["tables"][key], load), own[key]
                figures["output"][0].append(view)
                figures["output"][1].append(block)
                difference = max(difference, abs(view - block))
                if abs(view - block) > TOLERANCE_PS:
                    misses.append(f"{corner} {name} clock-to-output {' '.join(key)}: view {view:.3f} ps, "
                                  f"block {block:.3f} ps at {load:.4f} fF")

        inputs = sum(1 for direction, _ in ports.values() if direction == "input")
        text = (f"timing     {corner:<8} {group:<11} {inputs:>4} in {len(ports) - inputs:>4} out"
                f"  setup {worst(figures['setup'][0])} {worst(figures['setup'][1])}"
                f"  hold {worst(figures['hold'][0])} {worst(figures['hold'][1])}"
                f"  clock-output {worst(figures['output'][0])} {worst(figures['output'][1])}"
                f"  {arcs:>5} arcs  diff {difference:6.4f} ps")
        report.line(not misses, text, misses[:10])
        if len(misses) > 10:
            report.misses += misses[10:]
            report.lines.append(f"      and {len(misses) - 10} more misses")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def corner_files(values, option):
    files = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"check_views: {option} takes CORNER=FILE with a corner of {CORNERS}, not '{value}'")
        files[corner] = path
    missing = [corner for corner in CORNERS if corner not in files]
    if missing:
        sys.exit(f"check_views: FAIL: no {option} for {', '.join(missing)}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF and Liberty views against the "
                                                 "timing of the routed block.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=FILE",
                        help="port timing of the block from scripts/view_timing.tcl")
    parser.add_argument("--targets", required=True, help="floorplan targets with the pin edges and layers")
    parser.add_argument("--signoff", required=True, help="sign-off configuration with the unread inputs")
    parser.add_argument("--report", help="file for the report; default: standard output only")
    args = parser.parse_args()

    liberty_files = corner_files(args.liberty, "--liberty")
    timing_files = corner_files(args.timing, "--timing")

    report = Report()
    header = [f"tolerance  {TOLERANCE_PS} ps on setup, hold and clock-to-output, "
              f"{CAPACITANCE_TOLERANCE_FF} fF on pin capacitance",
              "figures    worst of the group in ps, view then block"]
    try:
        targets = tomllib.loads(Path(args.targets).read_text())
        allowed = tomllib.loads(Path(args.signoff).read_text()).get("allow", [])
        unread = {name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]}
        report.lines += [f"untimed    {', '.join(sorted(CONSTANT))} and {len(unread)} unread inputs", ""]
        timings = {corner: read_timing(path) for corner, path in timing_files.items()}
        lef = read_lef(args.lef)
        check_lef(report, lef, timings["slow"], targets)
        for corner in CORNERS:
            liberty = read_liberty(liberty_files[corner])
            check_liberty(report, corner, liberty, timings[corner], CONSTANT | unread)
    except (OSError, Unparsed, KeyError, tomllib.TOMLDecodeError) as error:
        report.line(False, f"check_views could not run: {error}", [str(error)])

    verdict = "PASS" if not report.misses else f"FAIL: {len(report.misses)} misses"
    text = "\n".join(header + report.lines + ["", f"check_views {verdict}"]) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 0 if not report.misses else 1


if __name__ == "__main__":
    sys.exit(main())
