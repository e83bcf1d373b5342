#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

KINDS = ("handoff", "signoff", "signoff_corner")
HEADER = ("level", "mode", "kind", "sdc", "netlist", "spef", "corners")
FIGURE = re.compile(r"^(setup|hold)_([A-Za-z0-9]+)$")


def parse_figures(words):
    if len(words) % 2:
        raise ValueError("odd number of words")
    figures = {}
    for key, value in zip(words[::2], words[1::2]):
        if not FIGURE.match(key) or key in figures:
            raise ValueError(f"bad figure {key}")
        figures[key] = None if value == "none" else float(value)
    return figures


def read_results(path, problems):
    """The file's header and its groups, {name: {figure: slack or None}}; the overall worst is group 'all'."""
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return None
    result = {"path": path, "groups": {}}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if not words:
                    continue
                if ended:
                    raise ValueError("after end")
                if words[0] in HEADER and len(words) >= 2:
                    result[words[0]] = " ".join(words[1:])
                elif words[0] == "clock" and len(words) == 4 and words[2] == "propagated":
                    if words[3] != "1":
                        problems.append(f"{path}: clock {words[1]} is not propagated")
                elif words[0] == "worst" and len(words) > 2 and words[1] == "all":
                    result["groups"]["all"] = parse_figures(words[2:])
                elif words[0] == "group" and len(words) > 2:
                    if words[1] in result["groups"]:
                        raise ValueError(f"group {words[1]} twice")
                    result["groups"][words[1]] = parse_figures(words[2:])
                elif words[0] == "ungrouped" and len(words) == 2:
                    problems.append(f"{path}: timed port {words[1]} is in no group")
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                problems.append(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
                return None
    if not ended:
        problems.append(f"{path}: no end line")
        return None
    for key in ("level", "mode", "kind"):
        if key not in result:
            problems.append(f"{path}: no {key} line")
            return None
    if result["kind"] not in KINDS:
        problems.append(f"{path}: kind {result['kind']}, expected one of {', '.join(KINDS)}")
        return None
    return result


def merge(results, problems):
    """{(level, mode): {kind: {group: {figure: slack}}}}; a sign-off side may come in one file a corner."""
    merged = {}
    for result in results:
        side = merged.setdefault((result["level"], result["mode"]), {}).setdefault(result["kind"], {})
        for group, figures in result["groups"].items():
            known = side.setdefault(group, {})
            for key, value in figures.items():
                if key in known:
                    problems.append(f"{result['path']}: {group} {key} given twice for {result['level']} "
                                    f"{result['mode']} {result['kind']}")
                known[key] = value
    return merged


def figure_order(key):
    kind, corner = FIGURE.match(key).groups()
    return (kind != "setup", {"SS": 0, "TT": 1, "FF": 2}.get(corner, 3), corner)


def compare(merged, tolerance, problems):
    """Writes a line per group; returns rows (level, mode, group, {figure: (handoff, signoff, by corner)})."""
    rows = []
    lines = []
    for (level, mode), sides in sorted(merged.items()):
        for kind in KINDS:
            if kind not in sides:
                lines.append(f"FAIL {level} {mode}: no {kind} results")
        if len(sides) < len(KINDS):
            continue
        handoff = sides["handoff"]
        names = ["all"] + sorted(set().union(*sides.values()) - {"all"})
        for name in names:
            label = f"{level} {mode} group {name}"
            failed = False
            for kind, side in sides.items():
                if name not in side:
                    lines.append(f"FAIL {label}: missing in {kind}")
                    failed = True
            if failed:
                continue
            figures = {}
            for key in sorted(set().union(*(side[name] for side in sides.values())), key=figure_order):
                missing = [kind for kind, side in sides.items() if key not in side[name]]
                for kind in missing:
                    lines.append(f"FAIL {label} {key}: missing in {kind}")
                    failed = True
                if missing:
                    continue
                first, second, third = (sides[kind][name][key] for kind in KINDS)
                figures[key] = (first, second, third)
                if (first is None) != (second is None) or (first is None) != (third is None):
                    lines.append(f"FAIL {label} {key}: handoff {show(first)}, signoff {show(second)}, "
                                 f"signoff by corner {show(third)}")
                    failed = True
                elif first is None and name == "all":
                    lines.append(f"FAIL {label} {key}: no path timed")
                    failed = True
                elif first is not None and abs(first - second) > tolerance:
                    lines.append(f"FAIL {label} {key}: handoff {show(first)}, signoff {show(second)}, "
                                 f"{abs(first - second):.2f} ps apart, more than {tolerance:g}")
                    failed = True
            if not failed:
                lines.append(f"PASS {label}: {len(figures)} figures within {spread(figures, 1):.2f} ps, "
                             f"{spread(figures, 2):.2f} ps from the sign-off SDC by corner")
            rows.append((level, mode, name, figures))
    print("\n".join(lines))
    problems.extend(line for line in lines if line.startswith("FAIL"))
    return rows


def spread(figures, column):
    """The largest difference between the hand-off figure and another column."""
    return max([abs(values[0] - values[column]) for values in figures.values() if values[0] is not None] or [0.0])


def label(key):
    return key.replace("_", " ")


def show(value):
    return "none" if value is None else f"{value:+.2f}"


# SIGN-OFF REPORT
def report_slacks(path, problems):
    """{(check, mode, corner): slack in ps} from the report's slack items; output_setup and output_hold count in."""
    try:
        with open(path) as file:
            items = json.load(file)["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"{path}: no slack items ({type(error).__name__}: {error})")
        return {}
    found = {}
    for item in items:
        name = str(item.get("name", ""))
        match = re.match(r"^(?:output_)?(setup|hold)/([^/]+)/([^/]+)$", name)
        if not match:
            continue
        value = item_value(item)
        if value is None:
            continue
        check = match.group(1)
        key = (check, match.group(2), match.group(3))
        found[key] = min(value, found.get(key, math.inf))
    if not found:
        problems.append(f"{path}: no setup or hold items")
    return found


def item_value(item):
    """The item's slack in ps; its text begins with the slack in ns."""
    match = re.match(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\b", str(item.get("text", "")))
    return float(match.group(1)) * 1000.0 if match else None


def report_rows(merged, reports, problems):
    rows = []
    for level, path in reports.items():
        slacks = report_slacks(path, problems)
        if not slacks:
            continue
        for (known_level, mode), sides in sorted(merged.items()):
            if known_level != level or "all" not in sides.get("handoff", {}):
                continue
            for key, value in sorted(sides["handoff"]["all"].items(), key=lambda pair: figure_order(pair[0])):
                check, corner = FIGURE.match(key).groups()
                signoff = sides.get("signoff_corner", {}).get("all", {}).get(key)
                reported = slacks.get((check, mode, corner))
                if reported is None:
                    problems.append(f"{path}: no {check}/{mode}/{corner} item")
                rows.append((level, mode, key, value, signoff, reported))
    for row in rows:
        level, mode, key, value, signoff, reported = row
        if value is not None and reported is not None:
            print(f"NOTE {level} {mode} {key}: handoff {show(value)}, sign-off report {show(reported)}, "
                  f"{value - reported:+.2f} ps")
    return rows


# TABLE
def table(path, rows, report):
    keys = sorted({key for _, _, _, figures in rows for key in figures}, key=figure_order)
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Mode", "     - Port group"]
    lines += [f"     - {label(key)[0].upper()}{label(key)[1:]} (ps)" for key in keys]
    lines += ["     - Largest difference from the sign-off SDC (ps)", "     - The same, by corner (ps)"]
    for level, mode, name, figures in rows:
        lines += [f"   * - {level}", f"     - {mode}", f"     - {'all paths' if name == 'all' else name}"]
        for key in keys:
            value = figures.get(key, (None,))[0]
            lines.append(f"     - {'no path' if value is None else f'{value:+.2f}'}")
        lines += [f"     - {spread(figures, 1):.2f}", f"     - {spread(figures, 2):.2f}"]
    if report:
        lines += ["", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Level", "     - Mode", "     - Check", "     - Hand-off SDC (ps)",
                  "     - Sign-off SDC by corner (ps)", "     - Sign-off report (ps)",
                  "     - Hand-off less report (ps)"]
        for level, mode, key, value, signoff, reported in report:
            difference = "" if value is None or reported is None else f"{value - reported:+.2f}"
            lines += [f"   * - {level}", f"     - {mode}", f"     - {label(key)}",
                      f"     - {show(value)}", f"     - {show(signoff)}", f"     - {show(reported)}",
                      f"     - {difference}"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Compare the port-group slacks of the hand-off SDC with those of the sign-off SDC on one layout")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT_JSON")
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    problems = []
    results = [result for result in (read_results(path, problems) for path in args.results) if result]
    merged = merge(results, problems)
    rows = compare(merged, args.tolerance, problems)
    reports = {}
    for entry in args.report:
        level, _, path = entry.partition("=")
        reports[level] = path
    report = report_rows(merged, reports, problems)
    table(args.table, rows, report)
    for problem in problems:
        if not problem.startswith("FAIL"):
            print(f"FAIL {problem}")
    if problems:
        print(f"handoff timing: FAIL ({len(problems)} problems)")
        return 1
    print(f"handoff timing: PASS, every port group within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
