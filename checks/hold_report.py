#!/usr/bin/env python3

import argparse
import json
import os
import sys

from cell_share import HOLD_BUFFER_LIMIT_PCT, ReadError as CellReadError, measure

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
HALF_CLOCKS = {"clk_half", "fec_clk", "axi_clk"}

# Path groups of the table, in its order
TABLE_GROUPS = [
    ("func", "core_to_half", "clk_core to clk_half"),
    ("func", "half_to_core", "clk_half to clk_core"),
    ("func", "sram_pins", "Tap-bank (SRAM) read and write pins"),
    ("shift", "scan_shift", "Scan shift (scan_clk)"),
]
MODE_GROUPS = {
    "func": ["core_to_half", "half_to_core", "all_paths", "sram_pins", "sram_read", "sram_write", "sram_output"],
    "shift": ["scan_shift", "all_paths"],
}
SRAM_GROUPS = {"sram_pins", "sram_read", "sram_write", "sram_output"}
CROSSING_GROUPS = {"core_to_half", "half_to_core"}
NO_SRAM = "no path: the lane holds no SRAM"

# Clocks that the worst path of a group must launch from and be captured by; None leaves the side free
GROUP_CLOCKS = {
    "core_to_half": ({"clk_core"}, HALF_CLOCKS),
    "half_to_core": (HALF_CLOCKS, {"clk_core"}),
    "sram_read": (None, {"clk_core"}),
    "sram_write": (None, HALF_CLOCKS),
    "sram_output": ({"clk_core"}, None),
    "scan_shift": ({"scan_clk"}, {"scan_clk"}),
}

# Ends of a path of which one must be at a tap bank, for each tap-bank group
SRAM_ENDS = {"sram_pins": ("startpoint", "endpoint"), "sram_read": ("endpoint",), "sram_write": ("endpoint",),
             "sram_output": ("startpoint",)}

# The kit gives the tap bank one typical view, which every corner takes
TYPICAL_ONLY = {"fakeregfile_64x64"}


# Field names of a group line, between its values
PATH_FIELDS = ["slack_ps", "failing_endpoints", "from", "to", "launch", "capture"]


class ReportError(Exception):
    def __init__(self, message, number=None):
        super().__init__(message)
        self.message = message
        self.number = number


def read_report(path):
    report = {"path": path, "clocks": {}, "macros": {}, "groups": {}, "tap_bank_names": [], "block_names": [],
              "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if report["ended"]:
                raise ReportError("line after the end line", number)
            key = words[0]
            try:
                if key in ("level", "mode", "corner", "sdc", "spef") and len(words) == 2:
                    if key in report:
                        raise ReportError(f"second {key} line", number)
                    report[key] = words[1]
                elif key == "clock" and len(words) == 4 and words[2] == "propagated":
                    report["clocks"][words[1]] = int(words[3])
                elif key in ("tap_bank", "block") and len(words) == 2:
                    report[f"{key}_names"].append(words[1])
                elif key == "macro" and len(words) == 3:
                    report["macros"][words[1]] = int(words[2])
                elif key in ("tap_banks", "unannotated_loaded_drivers", "sram_other_endpoints") and len(words) == 2:
                    report[key] = int(words[1])
                elif key == "group" and words[1:2] and words[1] in report["groups"]:
                    raise ReportError(f"second line of the group {words[1]}", number)
                elif key == "group" and len(words) == 3 and words[2] == "none":
                    report["groups"][words[1]] = None
                elif key == "group" and len(words) == 14 and words[2:13:2] == PATH_FIELDS:
                    report["groups"][words[1]] = {
                        "slack_ps": float(words[3]),
                        "failing_endpoints": int(words[5]),
                        "startpoint": words[7],
                        "endpoint": words[9],
                        "launch_clock": words[11],
                        "capture_clock": words[13],
                    }
                elif key == "end" and len(words) == 1:
                    report["ended"] = True
                else:
                    raise ReportError(f"unparsed line '{line.strip()[:100]}'", number)
            except ValueError:
                raise ReportError(f"unparsed line '{line.strip()[:100]}'", number)
    if not report["ended"]:
        raise ReportError("no end line, the session stopped early")
    for key in ("level", "mode", "corner", "sdc", "spef", "tap_banks", "unannotated_loaded_drivers"):
        if key not in report:
            raise ReportError(f"no {key} line")
    if report["mode"] not in MODES or report["corner"] not in CORNERS:
        raise ReportError(f"unknown mode {report['mode']} or corner {report['corner']}")
    if report["mode"] == "func" and "sram_other_endpoints" not in report:
        raise ReportError("no sram_other_endpoints line")
    return report


def instance_of(pin):
    return pin.rpartition("/")[0]


def check_report(report, tap_banks):
    """Problems of one session's report, each a sentence."""
    problems = []
    if not report["clocks"]:
        problems.append("no clock is defined")
    for clock, propagated in report["clocks"].items():
        if not propagated:
            problems.append(f"clock {clock} is ideal, not propagated")
    if report["unannotated_loaded_drivers"]:
        problems.append(f"{report['unannotated_loaded_drivers']} loaded drivers were timed without extracted parasitics")
    if report["tap_banks"] != tap_banks:
        problems.append(f"{report['tap_banks']} tap banks in the netlist, the level holds {tap_banks}")
    if len(report["tap_bank_names"]) != report["tap_banks"]:
        problems.append(f"{len(report['tap_bank_names'])} tap banks named, {report['tap_banks']} counted")
    banks = set(report["tap_bank_names"])
    macros = banks | set(report["block_names"])
    if report["mode"] == "func" and report["sram_other_endpoints"]:
        problems.append(f"{report['sram_other_endpoints']} tap-bank endpoints are checked by neither rclk nor wclk")

    for group in MODE_GROUPS[report["mode"]]:
        if group not in report["groups"]:
            problems.append(f"no group {group}")
            continue
        path = report["groups"][group]
        if group in SRAM_GROUPS and not tap_banks:
            if path is not None:
                problems.append(f"group {group} has a path at a level that holds no tap bank")
            continue
        if path is None:
            if group in SRAM_GROUPS:
                problems.append(f"no path reached the tap-bank pins ({group}) at a level that holds {tap_banks}")
            else:
                problems.append(f"group {group} has no path")
            continue
        # A path at a tap-bank pin belongs to the tap-bank group alone, and a block pin's to neither crossing
        if group in CROSSING_GROUPS:
            for end, words in (("startpoint", "starts"), ("endpoint", "ends")):
                if instance_of(path[end]) in macros:
                    kind = "tap-bank" if instance_of(path[end]) in banks else "block"
                    problems.append(f"group {group}: worst path {words} at the {kind} pin {path[end]}")
        if group in SRAM_ENDS and not any(instance_of(path[end]) in banks for end in SRAM_ENDS[group]):
            problems.append(f"group {group}: worst path {path['startpoint']} to {path['endpoint']} is not at a "
                            "tap bank")
        launch, capture = GROUP_CLOCKS.get(group, (None, None))
        if launch is not None and path["launch_clock"] not in launch:
            problems.append(f"group {group}: worst path launched by {path['launch_clock']}")
        if capture is not None and path["capture_clock"] not in capture:
            problems.append(f"group {group}: worst path captured by {path['capture_clock']}")
    for group in report["groups"]:
        if group not in MODE_GROUPS[report["mode"]] and group != "block_pins":
            problems.append(f"unknown group {group}")
    return problems


def read_level(level, tap_banks, def_path, lefs, logs, paths, problems):
    figures = {"tap_banks": tap_banks, "sessions": {}}
    try:
        cells = measure(def_path, lefs, logs)
        figures.update({"def": def_path, **cells, "hold_buffer_limit_pct": HOLD_BUFFER_LIMIT_PCT})
    except (OSError, CellReadError, ValueError, IndexError) as error:
        problems.append(f"{level}:cells: {error}")

    for path in paths:
        try:
            report = read_report(path)
        except OSError as error:
            problems.append(f"{level}: {error}")
            continue
        except ReportError as error:
            name = os.path.splitext(os.path.basename(path))[0].removeprefix("hold_")
            where = f"{level}:{name}" if error.number is None else f"{level}:{name}:{error.number}"
            problems.append(f"{where}: {error.message} ({path})")
            figures["sessions"].setdefault(name, None)
            continue
        session = f"{report['mode']}_{report['corner']}"
        if report["level"] != level:
            problems.append(f"{level}:{session}: {path} is a report of {report['level']}")
            continue
        if session in figures["sessions"]:
            problems.append(f"{level}:{session}: second report {path}")
            continue
        figures["sessions"][session] = report
        problems.extend(f"{level}:{session}: {problem}" for problem in check_report(report, tap_banks))

    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}_{corner}" not in figures["sessions"]:
                problems.append(f"{level}:{mode}_{corner}: no report")
    return figures


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def slack_text(path):
    return f"{path['slack_ps']:+.1f}"


def estimate_basis(sessions):
    macros = {}
    for report in sessions.values():
        macros.update(report["macros"])
    parts = []
    for master, count in sorted(macros.items()):
        kind = "its typical-only view at every corner" if master in TYPICAL_ONLY else "its timing view (an abstract)"
        parts.append(f"{count} {master} by {kind}")
    return parts


def build_outputs(levels):
    summary_rows = []
    detail_rows = []
    share_rows = []
    notes = []
    data = {"generated_by": "checks/hold_report.py", "corners": CORNERS, "levels": {}}

    for level, figures in levels.items():
        sessions = figures["sessions"]
        basis = estimate_basis(sessions)
        name = f"{level} (estimate)" if basis else level
        if basis:
            notes.append(f"The figures of {level} are estimates, because it is timed with "
                         + " and ".join(basis) + ".")
        share_rows.append([name, f"{figures['hold_buffers']:,}", f"{figures['hold_buffer_area_um2']:,.1f}",
                           f"{figures['cell_area_um2']:,.1f}", f"{figures['hold_buffer_pct']:.2f}%"])
        level_data = {key: figures[key] for key in ("def", "cells", "cell_area_um2", "hold_buffers",
                                                     "hold_buffer_area_um2", "hold_buffer_pct",
                                                     "hold_buffer_limit_pct", "tap_banks")}
        level_data["estimate"] = bool(basis)
        level_data["timed_with"] = basis
        level_data["sessions"] = {session: {"sdc": report["sdc"], "spef": report["spef"], "report": report["path"]}
                                  for session, report in sorted(sessions.items())}
        level_data["groups"] = {}

        for mode, group, label in TABLE_GROUPS:
            row = [name, label]
            group_data = {}
            for corner in CORNERS:
                path = sessions[f"{mode}_{corner}"]["groups"][group]
                if path is None:
                    row.append(NO_SRAM)
                    group_data[corner] = {"path": None, "reason": NO_SRAM}
                    continue
                row.append(slack_text(path))
                group_data[corner] = {**path, "met": path["slack_ps"] >= 0}
                detail_rows.append([name, label, corner, slack_text(path), str(path["failing_endpoints"]),
                                    f"``{path['endpoint']}``", f"``{path['startpoint']}``"])
            if all(value.get("path", True) is None for value in group_data.values()):
                detail_rows.append([name, label, ", ".join(CORNERS), NO_SRAM, "", "", ""])
            summary_rows.append(row)
            level_data["groups"][group] = group_data

        # Figures beside the four groups, kept for the record
        for mode, group in (("func", "sram_read"), ("func", "sram_write"), ("func", "sram_output"),
                            ("func", "block_pins"), ("func", "all_paths"), ("shift", "all_paths")):
            values = {}
            for corner in CORNERS:
                path = sessions[f"{mode}_{corner}"]["groups"].get(group)
                if path is not None:
                    values[corner] = {**path, "met": path["slack_ps"] >= 0}
            if values:
                level_data["groups"][f"{group}_{mode}" if group == "all_paths" else group] = values
        data["levels"][level] = level_data

    sources = []
    for level, figures in levels.items():
        report = figures["sessions"]["func_SS"]
        sources.append(f"* {level}: ``{figures['def']}``, parasitics ``{report['spef']}``")

    text = "\n\n".join([
        ".. Generated by checks/hold_report.py (make hold-report); regenerate it rather than edit it.",
        f"Hold-buffer share of each level's standard-cell area (limit under {HOLD_BUFFER_LIMIT_PCT:g}%):",
        list_table(["Level", "Hold buffers", "Buffer area (um2)", "Cell area (um2)", "Share"], share_rows),
        "Worst hold slack in ps by path group, with the sign-off SDC of each mode, propagated clocks and the "
        "extracted parasitics, one corner a session:",
        list_table(["Level", "Path group", "SS", "TT", "FF"], summary_rows),
        "The worst path of each group and corner:",
        list_table(["Level", "Path group", "Corner", "Slack (ps)", "Failing endpoints", "Endpoint", "Startpoint"],
                   detail_rows, widths=[10, 16, 6, 7, 7, 30, 30]),
        "\n\n".join(notes + [
            "A path that starts or ends at a tap-bank pin is counted in the tap-bank group alone, the read address "
            "from clk_half registers included. Paths that start or end at a lane pin of the top are left out of the "
            "two crossing groups, because the lane's timing view refers every pin to its clk_core pin. The JSON "
            "file keeps their worst path as block_pins.",
        ]),
        "\n".join(["Measured on:", ""] + sources),
    ])
    return text + "\n", data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rst", required=True, help="table fragment to write")
    parser.add_argument("--json", required=True, help="figures to write")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--tap-banks", action="append", type=int, required=True, help="tap banks the level holds")
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--lef", action="append", nargs="+", required=True)
    parser.add_argument("--log", action="append", nargs="*", required=True, help="flow logs of the level's hold repair")
    parser.add_argument("--reports", action="append", nargs="+", required=True,
                        help="reports of checks/hold_report.tcl, one for each mode and corner")
    args = parser.parse_args()

    for output in (args.rst, args.json):
        if os.path.exists(output):
            os.remove(output)
    counts = {len(values) for values in (args.tap_banks, args.defs, args.lef, args.log, args.reports)}
    if counts != {len(args.level)}:
        print("FAIL hold_report: every --level needs its own --tap-banks, --def, --lef, --log and --reports")
        return 1

    problems = []
    levels = {}
    for level, tap_banks, def_path, lefs, logs, paths in zip(args.level, args.tap_banks, args.defs, args.lef,
                                                             args.log, args.reports):
        levels[level] = read_level(level, tap_banks, def_path, lefs, logs, paths, problems)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL hold_report: {len(problems)} problems, no table written")
        return 1

    text, data = build_outputs(levels)
    with open(args.rst, "w") as handle:
        handle.write(text)
    with open(args.json, "w") as handle:
        json.dump(data, handle, indent=1)
    print(text)
    misses = [f"{level}:{group}:{corner} {value['slack_ps']:+.1f} ps at {value['endpoint']}"
              for level, level_data in data["levels"].items()
              for group in ("core_to_half", "half_to_core", "sram_pins", "scan_shift")
              for corner, value in level_data["groups"][group].items()
              if value.get("path", True) is not None and not value["met"]]
    for miss in misses:
        print(f"NEGATIVE {miss}")
    print(f"hold_report: complete, {len(misses)} negative figures, written to {args.rst} and {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
