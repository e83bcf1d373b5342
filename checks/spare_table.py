#!/usr/bin/env python3

import argparse
import csv
import sys

from floorplan_check import SPARE_KINDS, SPARE_NAME, SPARE_TIE_NET, Def, read_lefs
from figures import simple_table

COLUMNS = ["cluster", "cell", "master", "function", "joins", "distance_um"]
# Each cluster's flops, one on each clock domain's free-running branch
SPARE_FLOPS = {"flop_core": "SDFHx1_ASAP7_75t_L", "flop_half": "SDFHx1_ASAP7_75t_L"}


def read_spares(path):
    """Rows of the used-spare list. A function may hold a comma without quotes: the fields around it are fixed."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"header {header}, expected {','.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            if len(fields) < len(COLUMNS):
                raise ValueError(f"line {number} has {len(fields)} fields")
            fields = fields[:3] + [",".join(fields[3:-2])] + fields[-2:]
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def input_pins(pins, master):
    """Data inputs: a spare flop's clock pin is on its clock from the start."""
    return sorted(pin for pin, (direction, use) in pins.get(master, {}).items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND", "CLOCK"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--spares", required=True, help="the ECO's list of used spares (CSV)")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO'd layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' input pins")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        used = read_spares(args.spares)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {args.level}: {args.spares} could not be read: {error}")
    try:
        design = Def(args.def_path)
        _, pins = read_lefs(args.lef)
    except (OSError, AttributeError) as error:
        sys.exit(f"FAIL {args.level}: layout could not be read: {error}")

    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net

    # SPARES IN THE LAYOUT
    # A spare is left while every data input is on its cluster's tie net.
    spares = {}
    problems = []
    for name, (master, _) in sorted(design.components.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tie":
            continue
        kind = match.group(2)
        inputs = input_pins(pins, master)
        if not inputs:
            problems.append(f"{name}: no input pins for {master} in the LEFs")
        tie_net = SPARE_TIE_NET.format(int(match.group(1)))
        left = bool(inputs) and all(pin_net.get((name, pin)) == tie_net for pin in inputs)
        spares[name] = {"kind": kind, "master": master, "left": left, "tie_net": tie_net}

    # SPARES THE ECO USED
    rows = []
    listed = set()
    for row in used:
        name = row["cell"]
        listed.add(name)
        spare = spares.get(name)
        if name not in design.components:
            problems.append(f"{name} is not in {args.def_path}")
        elif spare is None:
            problems.append(f"{name} is no spare gate")
        elif spare["left"]:
            problems.append(f"{name} has every input still on {spare['tie_net']}")
        elif spare["master"] != row["master"]:
            problems.append(f"{name} is a {spare['master']} in the layout, not a {row['master']}")
        joins = row["joins"].replace("\\", "")
        if joins not in design.components and joins not in design.pins:
            problems.append(f"{name} joins {row['joins']}, which is not in the layout")
        rows.append([row["cluster"], f"``{name}``", f"``{row['master']}``", row["function"], f"``{row['joins']}``",
                     row["distance_um"]])
    for name, spare in sorted(spares.items()):
        if not spare["left"] and name not in listed:
            problems.append(f"{name} is in use in the layout but not in {args.spares}")

    # SPARES LEFT BY KIND
    kinds = [kind for kind in SPARE_KINDS if kind != "tie"] + list(SPARE_FLOPS)
    masters = {**SPARE_KINDS, **SPARE_FLOPS}
    counts = []
    for kind in kinds:
        placed = [spare for spare in spares.values() if spare["kind"] == kind]
        left = sum(spare["left"] for spare in placed)
        counts.append([kind, f"``{masters[kind]}``", len(placed), len(placed) - left, left])
    counts.append(["all", "", sum(row[2] for row in counts), sum(row[3] for row in counts),
                   sum(row[4] for row in counts)])

    title = f"Spare gates of {args.level} after the ECO"
    if rows:
        used_text = [f"The ECO uses {len(rows)} spare {'gate' if len(rows) == 1 else 'gates'} of {args.level}. The "
                     f"distance is the one that the ECO's list gives from the spare to the cell it joins.", "",
                     simple_table(["Cluster", "Cell", "Master", "Function", "Joins", "Distance (um)"], rows)]
    else:
        used_text = [f"The ECO's list names no spare gate of {args.level}."]
    text = "\n".join([title, "=" * len(title), ""] + used_text + [
        "", "A spare is left while every data input is on its cluster's tie net.", "",
        simple_table(["Kind", "Master", "Placed", "Used", "Left"], counts),
    ])
    if problems:
        text += "\n\nThe table fails:\n\n" + "\n".join(f"- {problem}" for problem in problems)
    print(text)
    with open(args.rst, "w") as handle:
        handle.write(text + "\n")

    for problem in problems:
        print(f"FAIL {args.level}: {problem}")
    print(f"spare table of {args.level}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
