#!/usr/bin/env python3
# ------------------------------------------------------------------
# route_keep_report.py   which nets an ECO rerouted, by kind
# ------------------------------------------------------------------
#
# Reads the NETS section of two DEF files written by OpenROAD, the
# start of an ECO and its result, and sorts every signal net:
#
#   removed      in the start only
#   new          in the result only
#   pins changed in both, with a different set of pins
#   kept         same pins, and its routing text is the same
#   rerouted     same pins, but its routing text differs
#
# A net's routing text is everything after its pin list, so a net
# whose wires, vias, patches or rule changed counts as rerouted. The
# last two kinds together are the untouched nets. Nets with a USE of
# POWER or GROUND are left out (the SPECIALNETS section is not read).
# Any entry that does not parse stops the report with an error.

import argparse
import re
import sys
from collections import Counter

CLOCK_NAME = re.compile(r"clknet|clk_|_clk|clock", re.I)


class Unparsed(Exception):
    pass


def nets_section(path):
    """Yields the token list of each net entry of the NETS section."""
    in_nets = False
    seen_end = False
    entry = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "NETS":
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                if entry is not None:
                    raise Unparsed(f"{path}:{line_number}: END NETS inside an entry")
                seen_end = True
                break
            for word in words:
                if entry is None:
                    if word != "-":
                        raise Unparsed(f"{path}:{line_number}: expected '-', read {word!r}")
                    entry = []
                    continue
                if word == ";":
                    yield entry
                    entry = None
                    continue
                entry.append(word)
    if not in_nets:
        raise Unparsed(f"{path}: no NETS section")
    if not seen_end:
        raise Unparsed(f"{path}: NETS section does not end")


def read_nets(path):
    """Returns {name: (frozenset of pins, routing text, use)}."""
    nets = {}
    for entry in nets_section(path):
        if not entry:
            raise Unparsed(f"{path}: empty net entry")
        name = entry[0]
        pins = []
        position = 1
        while position < len(entry) and entry[position] == "(":
            try:
                close = entry.index(")", position)
            except ValueError as error:
                raise Unparsed(f"{path}: net {name}: pin without ')'") from error
            pin = tuple(entry[position + 1:close])
            if len(pin) != 2:
                raise Unparsed(f"{path}: net {name}: pin {pin!r} is not (instance pin)")
            pins.append(pin)
            position = close + 1
        rest = entry[position:]
        if rest and rest[0] != "+":
            raise Unparsed(f"{path}: net {name}: {rest[0]!r} after the pins")
        use = "SIGNAL"
        for index, word in enumerate(rest[:-1]):
            if word == "USE":
                use = rest[index + 1]
        if name in nets:
            raise Unparsed(f"{path}: net {name} twice")
        nets[name] = (frozenset(pins), " ".join(rest), use)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the ECO's start")
    parser.add_argument("final", help="DEF of the ECO's result")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", type=int, default=40,
                        help="rerouted untouched nets listed by name (the rest are counted)")
    args = parser.parse_args()

    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except (OSError, Unparsed) as error:
        print(f"route_keep_report: {error}", file=sys.stderr)
        return 1

    def signal(nets):
        return {name for name, (_, _, use) in nets.items() if use not in ("POWER", "GROUND")}

    start_names = signal(start)
    final_names = signal(final)
    removed = sorted(start_names - final_names)
    new = sorted(final_names - start_names)
    both = start_names & final_names
    pins_changed = sorted(name for name in both if start[name][0] != final[name][0])
    untouched = both.difference(pins_changed)
    kept = sorted(name for name in untouched if start[name][1] == final[name][1])
    rerouted = sorted(name for name in untouched if start[name][1] != final[name][1])
    clock_rerouted = [name for name in rerouted
                      if final[name][2] == "CLOCK" or CLOCK_NAME.search(name)]
    unrouted_start = sum(1 for name in untouched if "ROUTED" not in start[name][1].split())

    by_use = Counter(final[name][2] for name in rerouted)
    lines = [
        f"start  {args.start}",
        f"result {args.final}",
        "",
        f"{'signal nets in the start':<44} {len(start_names):8d}",
        f"{'signal nets in the result':<44} {len(final_names):8d}",
        f"{'removed (start only)':<44} {len(removed):8d}",
        f"{'new (result only)':<44} {len(new):8d}",
        f"{'pins changed':<44} {len(pins_changed):8d}",
        f"{'changed by the ECO (removed, new, pins)':<44} "
        f"{len(removed) + len(new) + len(pins_changed):8d}",
        f"{'untouched (same pins)':<44} {len(untouched):8d}",
        f"{'  kept (same routing text)':<44} {len(kept):8d}",
        f"{'  rerouted (routing text differs)':<44} {len(rerouted):8d}",
        f"{'    of which clock nets':<44} {len(clock_rerouted):8d}",
        f"{'  without wires in the start':<44} {unrouted_start:8d}",
        f"{'changed and rerouted untouched nets':<44} "
        f"{len(removed) + len(new) + len(pins_changed) + len(rerouted):8d}",
        "",
        "rerouted untouched nets by use: "
        + ", ".join(f"{use} {count}" for use, count in sorted(by_use.items())),
        "",
        f"rerouted untouched nets, first {min(args.list, len(rerouted))} of {len(rerouted)}:",
    ]
    lines += [f"  {name}" for name in rerouted[:args.list]]
    lines += ["", f"rerouted untouched clock nets ({len(clock_rerouted)}):"]
    lines += [f"  {name}" for name in clock_rerouted]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:17]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
