# ------------------------------------------------------------------
# route.py   detailed route of the changed nets, every other net held
# ------------------------------------------------------------------

# Run by python3 from the repository root, with OPENROAD, THREADS and
# ECO_DIR in the environment. Each step is an OpenROAD session of its
# own:
#
#   1 route_prepare.tcl   the global-route database as DEF, the guides
#                         and the nets without wires
#   2 route_round.py      a scratch session from that DEF in which every
#                         net with wires is a special net of fixed
#                         shapes, and the router routes the rest
#   3 route_splice.py     the routed nets' wires copied into the
#                         global-route database, written as 7_route.odb
#
# A round whose router still reports violations against held nets after
# its first iterations releases those nets: the next round routes them
# with the changed ones, on their release guides. A round that names no
# held net runs the router's full iteration count. Only nets that the
# router could not route around are rerouted, and the report lists them.

import json
import os
import shutil
import subprocess
import sys
import time

start = time.time()

openroad = os.environ.get("OPENROAD", "openroad")
threads = os.environ.get("THREADS", "8")
eco_dir = os.environ.get("ECO_DIR", "build/invar_emb_eco")
work = f"{eco_dir}/route"
report_dir = f"{eco_dir}/reports"
log_dir = f"{eco_dir}/logs"

# Rounds whose router stops early, to name the held nets in the way,
# and the number of rounds in all.
EARLY_ITERATIONS = 8
MAX_ROUNDS = 5

session = [openroad, "-exit", "-no_init", "-no_splash", "-threads", threads]


def run(command, log):
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status:
        with open(log) as file:
            sys.stdout.write("".join(file.readlines()[-30:]))
        sys.exit(f"route: {' '.join(command[-3:])} failed with status {status}, see {log}")


def read_names(path):
    try:
        with open(path) as file:
            return [line.strip() for line in file if line.strip()]
    except FileNotFoundError:
        return []


os.makedirs(log_dir, exist_ok=True)
os.makedirs(report_dir, exist_ok=True)

run(session + ["flow/eco_status/route_prepare.tcl"], f"{log_dir}/7_route_prepare.log")

rounds = []
early = True
for number in range(1, MAX_ROUNDS + 1):
    command = session[:1] + ["-python"] + session[1:] + \
        ["flow/eco_status/route_round.py", work, str(number)]
    if early:
        command += ["--iterations", str(EARLY_ITERATIONS)]
    run(command, f"{log_dir}/7_route_round_{number}.log")
    with open(f"{work}/round_{number}.json") as file:
        summary = json.load(file)
    rounds.append(summary)
    if summary["violations"] == 0:
        break
    named = read_names(f"{work}/released_{number}.txt")
    if named:
        with open(f"{work}/released.txt", "a") as file:
            file.write("".join(f"{name}\n" for name in named))
        early = True
    elif early:
        early = False
    else:
        sys.exit(f"route: round {number} ran the router's full count and left "
                 f"{summary['violations']} violations among the routed nets, "
                 f"see {work}/drc_{number}.rpt")
else:
    sys.exit(f"route: {MAX_ROUNDS} rounds left {rounds[-1]['violations']} violations, "
             f"see {work}/drc_{MAX_ROUNDS}.rpt")

last = rounds[-1]["round"]
shutil.copyfile(f"{work}/drc_{last}.rpt", f"{report_dir}/7_route_drc.rpt")

run(session[:1] + ["-python"] + session[1:] +
    ["flow/eco_status/route_splice.py", work, f"{work}/routed_{last}.def",
     f"{eco_dir}/7_global_route.odb", f"{eco_dir}/7_route.odb.new"],
    f"{log_dir}/7_route_splice.log")
shutil.copyfile(f"{work}/antennas.txt", f"{report_dir}/7_antennas.txt")
with open(f"{work}/splice.json") as file:
    splice = json.load(file)

changed = read_names(f"{work}/changed.txt")
released = read_names(f"{work}/released.txt")
held = rounds[-1]["held_nets"]

lines = [
    ("nets that kept their wires", held),
    ("nets rerouted", len(changed) + len(released)),
    ("  changed nets", len(changed)),
    ("  held nets released", len(released)),
    ("router rounds", len(rounds)),
    ("router violations", rounds[-1]["violations"]),
    ("nets with antenna violations", splice["antenna_nets"]),
    ("detailed route (s)", sum(item["route_seconds"] for item in rounds)),
    ("step (s)", round(time.time() - start)),
    ("peak memory (GB)", max(item["peak_memory_gb"] for item in rounds)),
]
with open(f"{report_dir}/7_route.txt", "w") as file:
    for label, value in lines:
        file.write(f"{label:<36} {value:>8}\n")
    file.write("\nround  iterations  routed nets  violations  held nets named  route (s)  peak (GB)\n")
    for item in rounds:
        file.write(f"{item['round']:>5}  {str(item['iterations']):>10}  {item['routed_nets']:>11}  "
                   f"{item['violations']:>10}  {item['held_nets_named']:>15}  "
                   f"{item['route_seconds']:>9}  {item['peak_memory_gb']:>9}\n")
    file.write("\nheld nets released\n")
    for name in released:
        file.write(f"  {name}\n")

if splice["antenna_nets"]:
    sys.exit(f"route: {splice['antenna_nets']} nets with antenna violations")
os.replace(f"{eco_dir}/7_route.odb.new", f"{eco_dir}/7_route.odb")
