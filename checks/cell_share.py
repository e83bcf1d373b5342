#!/usr/bin/env python3

import argparse
import json
import re
import sys

HOLD_BUFFER_LIMIT_PCT = 8.0
SLVT_LIMIT_PCT = 35.0

# Physical-only cells carry no logic and stay out of both shares
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

HOLD_NAME = re.compile(r"hold\d+")
INSERTED = re.compile(r"Inserted (\d+) hold buffers")


class ReadError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = [word for word in words[1:] if word != ";"]
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            raise ReadError(f"LEF macro {name} has no CLASS or SIZE")
    return masters


def read_components(path):
    """Instance name, master and source of every component, statements split at their semicolons."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: unparsed component statement '{statement.strip()[:80]}'")
        source = None
        if "SOURCE" in words:
            source = words[words.index("SOURCE") + 1]
        components.append((words[1].replace("\\", ""), words[2], source))
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared}, read {len(components)}")
    return components


def logged_hold_buffers(paths):
    total = 0
    for path in paths:
        with open(path) as log:
            total += sum(int(match.group(1)) for match in INSERTED.finditer(log.read()))
    return total


def measure(def_path, lef_paths, log_paths):
    masters = read_lef(lef_paths)
    cells = 0
    slvt = 0
    area = 0.0
    hold_count = 0
    hold_area = 0.0
    for name, master_name, source in read_components(def_path):
        master = masters.get(master_name)
        if master is None:
            raise ReadError(f"{def_path}: master {master_name} of {name} is in no LEF")
        kind = master["class"]
        if kind[0] != "CORE" or PHYSICAL_CLASSES.intersection(kind[1:]):
            continue
        cells += 1
        area += master["area"]
        if master_name.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.fullmatch(name.split("/")[-1]):
            if source != "TIMING":
                raise ReadError(f"{def_path}: {name} is named as a hold buffer but was not added by timing repair")
            hold_count += 1
            hold_area += master["area"]
    if cells == 0:
        raise ReadError(f"{def_path}: no standard cells")
    figures = {
        "cells": cells,
        "cell_area_um2": round(area, 3),
        "slvt_cells": slvt,
        "slvt_pct": round(100.0 * slvt / cells, 2),
        "hold_buffers": hold_count,
        "hold_buffer_area_um2": round(hold_area, 3),
        "hold_buffer_pct": round(100.0 * hold_area / area, 3),
    }
    if log_paths:
        logged = logged_hold_buffers(log_paths)
        figures["hold_buffers_logged"] = logged
        # Repair can remove or merge a buffer later, never add one under that name without logging it
        if hold_count > logged:
            raise ReadError(f"{def_path}: {hold_count} hold buffers in the layout, only {logged} in the repair logs")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--log", nargs="*", default=[], help="flow logs whose hold repair is counted")
    parser.add_argument("--json", help="figures for the results table")
    args = parser.parse_args()

    try:
        figures = measure(args.def_path, args.lef, args.log)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL {args.level}:cell_share could not be read: {error}")
        return 1

    failed = 0
    hold_ok = figures["hold_buffer_pct"] < HOLD_BUFFER_LIMIT_PCT
    failed += not hold_ok
    print(f"{'PASS' if hold_ok else 'FAIL'} {args.level}:hold_buffer_share {figures['hold_buffer_pct']:.2f}% "
          f"({figures['hold_buffers']} buffers, {figures['hold_buffer_area_um2']:.1f} of "
          f"{figures['cell_area_um2']:.1f} um2; limit under {HOLD_BUFFER_LIMIT_PCT:g}%)")
    slvt_ok = figures["slvt_pct"] <= SLVT_LIMIT_PCT
    failed += not slvt_ok
    print(f"{'PASS' if slvt_ok else 'FAIL'} {args.level}:slvt_share {figures['slvt_pct']:.1f}% "
          f"({figures['slvt_cells']} of {figures['cells']} cells; limit {SLVT_LIMIT_PCT:g}%)")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"level": args.level, "def": args.def_path, **figures}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
