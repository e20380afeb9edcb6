# ------------------------------------------------------------------
# route_round.py   one round of the held-net detailed route
# ------------------------------------------------------------------

# Run by `openroad -python`, from the repository root, as
#   route_round.py WORK_DIR ROUND [--iterations N]
#
# A scratch session from the DEF that route_prepare.tcl wrote. Every
# net that has wires and is not in the routed set becomes a special net
# whose shapes are its wires, so the router keeps it as it is and routes
# around it. The routed set is the changed nets (changed.txt) and the
# held nets that earlier rounds released (released.txt). The round
# writes its routed DEF, its violation report and a summary, and lists
# in released_ROUND.txt the held nets that its violations name: the
# next round routes them too.

import argparse
import json
import re
import time

import odb
from openroad import Design, Tech

start = time.time()

parser = argparse.ArgumentParser()
parser.add_argument("work_dir")
parser.add_argument("round", type=int)
parser.add_argument("--iterations", type=int, default=0,
                    help="last router iteration; 0 runs the router's default")
args = parser.parse_args()
work = args.work_dir


def read_names(path):
    try:
        with open(path) as file:
            return [line.strip() for line in file if line.strip()]
    except FileNotFoundError:
        return []


def peak_memory_gb():
    with open("/proc/self/status") as file:
        match = re.search(r"VmHWM:\s+(\d+) kB", file.read())
    if not match:
        raise RuntimeError("route_round: no VmHWM in /proc/self/status")
    return int(match.group(1)) / 1048576.0


with open(f"{work}/views.json") as file:
    views = json.load(file)

changed = read_names(f"{work}/changed.txt")
released = read_names(f"{work}/released.txt")
routed = set(changed) | set(released)

# ------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------

tech = Tech()
tech.readLef(views["tech_lef"])
for lef in views["lefs"]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{work}/held.def")
block = design.getBlock()

# ------------------------------------------------------------------
# Held nets as special wires
# ------------------------------------------------------------------

held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    name = net.getName()
    if name in routed:
        if wire is not None:
            odb.dbWire.destroy(wire)
        continue
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1

missing = [name for name in routed if block.findNet(name) is None]
if missing:
    raise RuntimeError(f"route_round: {len(missing)} routed nets are not in the DEF, "
                       f"first {missing[0]}")

# ------------------------------------------------------------------
# Guides of the routed nets
# ------------------------------------------------------------------

# guides.txt holds every net's guides: a name line, "(", one line a
# guide, ")". Only the routed nets' go to the router.
guide_count = 0
with open(f"{work}/guides.txt") as source, open(f"{work}/guides_{args.round}.txt", "w") as target:
    lines = source.read().split("\n")
    index = 0
    while index < len(lines):
        name = lines[index]
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            raise RuntimeError(f"route_round: guides.txt line {index + 2} is not '('")
        end = index + 2
        while end < len(lines) and lines[end] != ")":
            end += 1
        if end >= len(lines):
            raise RuntimeError(f"route_round: guides of {name} have no ')'")
        if name in routed:
            target.write("\n".join(lines[index:end + 1]) + "\n")
            guide_count += 1
        index = end + 1
if guide_count != len(routed):
    raise RuntimeError(f"route_round: {guide_count} guides for {len(routed)} routed nets")

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

drc_report = f"{work}/drc_{args.round}.rpt"
iterations = f"-droute_end_iter {args.iterations}" if args.iterations else ""
design.evalTclString(f"set_thread_count {views['threads']}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString(f"read_guides {work}/guides_{args.round}.txt")
route_start = time.time()
design.evalTclString(f"detailed_route -output_drc {drc_report} {iterations} -verbose 1")
route_seconds = time.time() - route_start
design.evalTclString(f"write_def {work}/routed_{args.round}.def")

# ------------------------------------------------------------------
# Violations and the held nets that they name
# ------------------------------------------------------------------

try:
    with open(drc_report) as file:
        report = file.read()
except FileNotFoundError:
    raise RuntimeError(f"route_round: the router wrote no {drc_report}")

violations = len(re.findall(r"^\s*violation type", report, re.M))
sources = re.findall(r"^\s*srcs:(.*)$", report, re.M)
if len(sources) != violations:
    raise RuntimeError(f"route_round: {violations} violations but {len(sources)} source lines")

named_held = set()
for line in sources:
    for item in line.split():
        if not item.startswith("net:"):
            continue
        name = item[4:]
        net = block.findNet(name)
        if net is None:
            raise RuntimeError(f"route_round: the report names net {name}, which the DEF lacks")
        if net.getSigType() in ("POWER", "GROUND") or name in routed:
            continue
        named_held.add(name)

with open(f"{work}/released_{args.round}.txt", "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(named_held)))

summary = {
    "round": args.round,
    "iterations": args.iterations or "default",
    "routed_nets": len(routed),
    "released_before": len(released),
    "held_nets": held,
    "held_shapes": held_shapes,
    "violations": violations,
    "held_nets_named": len(named_held),
    "route_seconds": round(route_seconds),
    "round_seconds": round(time.time() - start),
    "peak_memory_gb": round(peak_memory_gb(), 1),
}
with open(f"{work}/round_{args.round}.json", "w") as file:
    json.dump(summary, file, indent=2)
print("route_round:", json.dumps(summary))
