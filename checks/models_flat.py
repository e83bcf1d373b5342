#!/usr/bin/env python3

import argparse
import filecmp
import json
import os
import re
import sys

from views_check import LIBERTY_TOKEN, NUMBER

MODES = ["shift", "func"]
KINDS = ["model", "flat", "view"]
MODEL_PREFIX = {"shift": "svr_shift", "func": "svr"}
PORT_FIGURES = ["setup", "hold", "late", "early"]
LANE_FIGURES = ["into_setup_slack", "into_hold_slack", "out_late", "out_early"]
EDGES = ["rise", "fall"]


class ReadError(Exception):
    pass


def port_order(name):
    index = re.search(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(index.group(1)) if index else -1)


def span(values):
    return [min(values), max(values)] if values else None


def signed(value):
    return f"{value:+.2f}"


def span_text(pair, form=signed):
    return "" if pair is None else f"{form(pair[0])} to {form(pair[1])}"


# LIBERTY
def liberty_groups(text):
    """The group tree of a Liberty file: kind, name, attributes and children of each group"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            if text[position:].strip():
                raise ReadError(f"unparsed text at character {position}: {text[position:position + 40]!r}")
            break
        position = token.end()
        if token.group("open"):
            group = {"kind": token.group("open"), "name": token.group("args").strip().strip('"'), "attributes": {},
                     "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif token.group("complex"):
            stack[-1]["attributes"][token.group("complex")] = token.group("complex_args")
        elif token.group("simple"):
            stack[-1]["attributes"][token.group("simple")] = token.group("value").strip().strip('"')
        elif token.group("close"):
            if len(stack) == 1:
                raise ReadError(f"unmatched brace at character {position}")
            stack.pop()
    if len(stack) != 1:
        raise ReadError(f"group {stack[-1]['kind']} {stack[-1]['name']} is not closed")
    return root


def walk(group):
    yield group
    for child in group["children"]:
        yield from walk(child)


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def interpolate(axis, values, point):
    """Linear in one axis, and extended past its ends as a timer extends a table"""
    if len(axis) == 1:
        return values[0]
    at = 0
    while at < len(axis) - 2 and point > axis[at + 1]:
        at += 1
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def table_value(table, templates, point):
    """The table's value where each of its variables takes the value that point gives it"""
    template = templates[table["name"]]
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table["attributes"]["values"])]
    first = template.get("variable_1")
    second = template.get("variable_2")
    if second is None:
        return interpolate(numbers(table["attributes"].get("index_1", template["index_1"])), rows[0], point[first])
    axis_1 = numbers(table["attributes"].get("index_1", template["index_1"]))
    axis_2 = numbers(table["attributes"].get("index_2", template["index_2"]))
    across = [interpolate(axis_2, row, point[second]) for row in rows]
    return interpolate(axis_1, across, point[first])


def model_arcs(path, clock, load):
    """Library name, and {port: {figure_edge: ps}} of the scan ports: setup and hold at zero transitions, clock to
    output late and early at a zero clock transition and the given load. A model's output pin carries the wire of
    its port net as its capacitance, and its tables count that wire in the net's capacitance, as a timer does, so
    the clock to output is read at the given load plus the pin's own capacitance."""
    root = liberty_groups(open(path).read())
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ReadError(f"{len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library["children"]:
        if group["kind"] == "lu_table_template":
            templates[group["name"]] = {key: value.strip().strip('"') for key, value in group["attributes"].items()}
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    arcs = {}
    for pin in walk(library):
        if pin["kind"] != "pin" or not re.fullmatch(r"scan_(in|out)\[\d+\]", pin["name"]):
            continue
        figures = arcs.setdefault(pin["name"], {})
        own = {edge: float(pin["attributes"].get(f"{edge}_capacitance", pin["attributes"].get("capacitance", 0)))
               for edge in EDGES}
        for timing in (child for child in pin["children"] if child["kind"] == "timing"):
            if timing["attributes"].get("related_pin") != clock:
                continue
            timing_type = timing["attributes"].get("timing_type", "")
            if timing_type.startswith("setup"):
                figure = "setup"
            elif timing_type.startswith("hold"):
                figure = "hold"
            elif timing_type == "falling_edge":
                # The router's models give the early times in groups with an sdf_cond
                figure = "early" if "sdf_cond" in timing["attributes"] else "late"
            else:
                continue
            for table in timing["children"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall"}.get(table["kind"])
                if edge:
                    at = dict(point, total_output_net_capacitance=load + own[edge])
                    figures[f"{figure}_{edge}"] = table_value(table, templates, at)
    return library["name"], arcs


# CONSTRAINTS
def sdc_settings(path):
    """Late and early derate of cells and nets, and the load on every output"""
    text = open(path).read()
    settings = {}
    for kind in ("early", "late"):
        found = re.search(rf"^\s*set_timing_derate\s+-{kind}\s+([0-9.]+)\s*$", text, re.M)
        if not found:
            raise ReadError(f"{path}: no set_timing_derate -{kind} of cells and nets")
        settings[kind] = float(found.group(1))
    load = re.search(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", text, re.M)
    if not load:
        raise ReadError(f"{path}: no set_load on all outputs")
    settings["load"] = float(load.group(1))
    return settings


# SESSION RESULTS
def figure(word):
    return None if word == "none" else float(word)


def read_session(path):
    session = {"ports": {}, "lanes": {}, "means": {}, "forwarded": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("session", "mode", "corner", "sdc"):
                    session[words[0]] = words[1]
                elif words[0] == "block_copies":
                    session["block_copies"] = int(words[1])
                elif words[0] == "lanes":
                    session["lane_count"] = int(words[1])
                elif words[0] == "clock":
                    session["clock"] = (words[1], float(words[3]))
                elif words[0] == "port":
                    values = dict(zip(words[3::2], words[4::2]))
                    session["ports"][(words[1], words[2])] = {
                        key[:-3]: figure(value) for key, value in values.items() if key.endswith("_ps")}
                elif words[0] == "lane":
                    values = dict(zip(words[2::2], words[3::2]))
                    session["lanes"][words[1]] = {key.replace("_ps", ""): figure(value) if key.endswith("_ps")
                                                  else value for key, value in values.items()}
                elif words[0] == "mean":
                    session["means"][(words[1], words[2])] = (int(words[4]), float(words[6]))
                elif words[0] == "forwarded":
                    session["forwarded"][words[1]] = None if words[2] == "none" else (float(words[3]), float(words[5]))
                elif words[0] == "end":
                    ended = True
                else:
                    raise ReadError(f"{path}:{number}: unknown line '{line.strip()}'")
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run stopped early")
    for key in ("session", "mode", "corner", "block_copies", "lane_count", "clock"):
        if key not in session:
            raise ReadError(f"{path}: no {key} line")
    return session


# COMPARISONS
class Judge:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.failures = []

    def fail(self, where, problem):
        self.failures.append(f"{where}: {problem}")
        print(f"FAIL {where}: {problem}")

    def within(self, where, name, difference):
        if abs(difference) > self.tolerance:
            self.fail(where, f"{name} differs by {difference:+.2f} ps, more than {self.tolerance:g} ps")


def compare_models(judge, mode, corner, session, model_path, settings, clock, chains):
    """Ranges of the model's arcs and of model minus flat, for each figure"""
    where = f"{mode}_{corner}"
    expected = f"{MODEL_PREFIX[mode]}_{corner}"
    library, arcs = model_arcs(model_path, clock, settings["load"])
    if library != expected:
        judge.fail(where, f"library {library}, expected {expected}")
    ports = [f"scan_in[{index}]" for index in range(chains)] + [f"scan_out[{index}]" for index in range(chains)]
    extra = sorted(set(arcs) - set(ports), key=port_order)
    if extra:
        judge.fail(where, f"model has scan ports beyond {chains} chains: {' '.join(extra)}")
    measured = {port for port, _ in session["ports"]}
    extra = sorted(measured - set(ports), key=port_order)
    if extra:
        judge.fail(where, f"flat session has scan ports beyond {chains} chains: {' '.join(extra)}")
    if session["clock"][0] != clock:
        judge.fail(where, f"flat session timed on {session['clock'][0]}, expected {clock}")

    values = {name: [] for name in PORT_FIGURES}
    differences = {name: [] for name in PORT_FIGURES}
    derate = {"setup": 1.0, "hold": 1.0, "late": settings["late"], "early": settings["early"]}
    for port in ports:
        names = ["setup", "hold"] if port.startswith("scan_in") else ["late", "early"]
        for edge in EDGES:
            flat = session["ports"].get((port, edge))
            for name in names:
                model = arcs.get(port, {}).get(f"{name}_{edge}")
                if model is None:
                    judge.fail(where, f"{port} {edge}: no {name} arc on {clock} in {os.path.basename(model_path)}")
                    continue
                if flat is None or flat.get(name) is None:
                    judge.fail(where, f"{port} {edge}: no flat figure for {name}")
                    continue
                # The model's delays leave out the derates, while its setup and hold hold them
                model *= derate[name]
                values[name].append(model)
                differences[name].append(model - flat[name])
                judge.within(where, f"{port} {edge} {name}", model - flat[name])
    return {name: {"model_ps": span(values[name]), "model_minus_flat_ps": span(differences[name])}
            for name in PORT_FIGURES}


def compare_lanes(judge, corner, view, flat, chains):
    where = f"lanes_{corner}"
    for kind, session in (("view", view), ("flat", flat)):
        if len(session["lanes"]) != chains:
            judge.fail(where, f"{kind} session timed {len(session['lanes'])} lanes, expected {chains}")
    differences = {name: [] for name in LANE_FIGURES}
    worst = {name: {} for name in ("into_setup_slack", "into_hold_slack")}
    for lane in sorted(set(view["lanes"]) | set(flat["lanes"])):
        if lane not in flat["lanes"] or lane not in view["lanes"]:
            judge.fail(where, f"{lane}: only in the {'view' if lane in view['lanes'] else 'flat'} session")
            continue
        if view["lanes"][lane].get("port") != flat["lanes"][lane].get("port"):
            judge.fail(where, f"{lane}: chain ends at {view['lanes'][lane].get('port')} with the view and at "
                              f"{flat['lanes'][lane].get('port')} flat")
        for name in LANE_FIGURES:
            seen = view["lanes"][lane].get(name), flat["lanes"][lane].get(name)
            if None in seen:
                judge.fail(where, f"{lane}: no {name} figure {'with the view' if seen[0] is None else 'flat'}")
                continue
            differences[name].append(seen[0] - seen[1])
            judge.within(where, f"{lane} {name}", seen[0] - seen[1])
            if name in worst:
                for kind, value in zip(("view", "flat"), seen):
                    worst[name][kind] = min(worst[name].get(kind, value), value)
    return {"view_minus_flat_ps": {name: span(differences[name]) for name in LANE_FIGURES},
            "worst_slack_ps": worst}


# TABLES
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def plain(value):
    return f"{value:.1f}"


def write_rst(path, figures, corners, tolerance):
    sections = []
    for mode, title in (("shift", "Shift models against flat timing"),
                        ("func", "Functional models against flat timing")):
        rows = [[corner] + [span_text(figures["models"][mode][corner][name]["model_minus_flat_ps"])
                            for name in PORT_FIGURES] for corner in corners]
        sections.append((title, "Model minus flat, ps, over the eight chains and both edges. Tolerance "
                                f"{tolerance:g} ps.",
                         simple_table(["Corner", "scan_in setup", "scan_in hold", "scan_out late", "scan_out early"],
                                      rows)))
    rows = [[corner] + [span_text(figures["lanes"][corner]["view_minus_flat_ps"][name]) for name in LANE_FIGURES]
            for corner in corners]
    sections.append(("Lane's functional view in shift against flat timing",
                     "View minus flat, ps, over the eight lanes.",
                     simple_table(["Corner", "into lane, setup slack", "into lane, hold slack",
                                   "scan_out, late arrival", "scan_out, early arrival"], rows)))
    rows = []
    for mode in MODES:
        for corner in corners:
            model = figures["models"][mode][corner]
            out = [model["early"]["model_ps"][0], model["late"]["model_ps"][1]]
            rows.append([mode, corner, span_text(model["setup"]["model_ps"], plain),
                         span_text(model["hold"]["model_ps"], plain), span_text(out, plain)])
    sections.append(("Scan arcs of the models",
                     "ps at zero transitions and the SDC's load, with the derates on the clock to output.",
                     simple_table(["Mode", "Corner", "scan_in setup", "scan_in hold", "scan_out after falling edge"],
                                  rows)))
    names = sorted(figures["forwarded"][corners[0]]["flat"]) if corners else []
    rows = [[corner] + [f"{figures['forwarded'][corner]['flat'][name][kind]:.1f}" for name in names
                        for kind in ("early_ps", "late_ps")] for corner in corners]
    sections.append(("Forwarded clocks", "Arrival of the rising clk_core edge at each pin, flat, ps.",
                     simple_table(["Corner"] + [f"{name} {kind}" for name in names for kind in ("early", "late")],
                                  rows)))
    rows = []
    for by_corner in figures["mean_arrival"].values():
        for corner in corners:
            entry = by_corner[corner]
            report = entry.get("signoff_report_ps")
            rows.append([by_corner["clock"], by_corner["mode"], corner, f"{entry['view_top_ps']:.1f}", f"{entry['flat_top_ps']:.1f}",
                         f"{entry['flat_lanes_ps']:.1f}", f"{entry['flat_all_ps']:.1f}",
                         "" if report is None else f"{report:.1f}"])
    sections.append(("Mean clock arrival at the registers",
                     "ps from the clock pin, midway between early and late, rising-edge registers without the tap "
                     "banks. The sign-off report's figure is for the top's registers with the lanes' views.",
                     simple_table(["Clock", "Mode", "Corner", "Top, views", "Top, flat", "Lanes, flat", "All, flat",
                                   "Sign-off report"], rows)))
    with open(path, "w") as handle:
        for title, text, table in sections:
            handle.write(f"{title}\n{'-' * len(title)}\n\n{text}\n\n{table}\n\n")


def main():
    parser = argparse.ArgumentParser(description="The top's timing models and the lane's view against flat timing")
    parser.add_argument("--results", required=True, help="folder of the sessions' results, KIND_MODE_CORNER.txt")
    parser.add_argument("--models", required=True, help="folder of the models svr_CORNER.lib, svr_shift_CORNER.lib")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, required=True, help="largest model minus flat, ps")
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True,
                        help="each mode's SDC, for its derates and output load")
    parser.add_argument("--clock", nargs=2, action="append", metavar=("MODE", "CLOCK"), required=True)
    parser.add_argument("--mean-clocks", nargs="+", action="append", metavar="MODE CLOCK", required=True,
                        help="a mode and the clocks whose mean arrival it measures")
    parser.add_argument("--forwarded", nargs="+", required=True, help="forwarded clock pins, timed in func")
    parser.add_argument("--same-layout", nargs=2, action="append", default=[], metavar=("TIMED", "MODELS"),
                        help="a file timed flat and the copy beside the models, which must be the same")
    parser.add_argument("--signoff-report", help="the top's sign-off report, compared when it exists")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # A table is written only when every figure is there and within the tolerance
    if os.path.exists(args.rst):
        os.remove(args.rst)
    judge = Judge(args.tolerance)
    sdcs = dict(args.sdc)
    clocks = dict(args.clock)
    mean_clocks = {entry[0]: entry[1:] for entry in args.mean_clocks}
    figures = {"tolerance_ps": args.tolerance, "corners": args.corners, "models": {mode: {} for mode in MODES},
               "lanes": {}, "forwarded": {}, "mean_arrival": {}}

    # The models must be written from the layout that is timed flat
    for timed, beside in args.same_layout:
        if not os.path.isfile(timed) or not os.path.isfile(beside):
            judge.fail("layout", f"no {timed if not os.path.isfile(timed) else beside}")
        elif not filecmp.cmp(timed, beside, shallow=False):
            judge.fail("layout", f"{beside} differs from {timed}, so the models are of another layout")

    # Sessions: each kind, mode and corner must be there and say what it is
    sessions = {}
    for kind in KINDS:
        for mode in MODES:
            for corner in args.corners:
                name = f"{kind}_{mode}_{corner}"
                path = os.path.join(args.results, f"{name}.txt")
                if not os.path.isfile(path):
                    judge.fail(name, f"no results {path}")
                    continue
                try:
                    session = read_session(path)
                except ReadError as error:
                    judge.fail(name, str(error))
                    continue
                for key, value in (("session", name), ("mode", mode), ("corner", corner)):
                    if session[key] != value:
                        judge.fail(name, f"{key} {session[key]}, expected {value}")
                copies = 0 if kind == "view" else args.chains
                if session["block_copies"] != copies:
                    judge.fail(name, f"{session['block_copies']} lane netlists, expected {copies}")
                sessions[(kind, mode, corner)] = session

    try:
        settings = {mode: sdc_settings(sdcs[mode]) for mode in MODES}
    except (KeyError, ReadError, OSError) as error:
        judge.fail("constraints", str(error))
        settings = None

    # Models against flat timing
    for mode in MODES:
        for corner in args.corners:
            session = sessions.get(("model", mode, corner))
            path = os.path.join(args.models, f"{MODEL_PREFIX[mode]}_{corner}.lib")
            if session is None or settings is None:
                continue
            if not os.path.isfile(path):
                judge.fail(f"{mode}_{corner}", f"no model {path}")
                continue
            try:
                figures["models"][mode][corner] = compare_models(judge, mode, corner, session, path, settings[mode],
                                                                 clocks[mode], args.chains)
            except (ReadError, KeyError) as error:
                judge.fail(f"{mode}_{corner}", f"{os.path.basename(path)} cannot be read ({error})")

    # Lane's view in shift against flat timing
    for corner in args.corners:
        view, flat = sessions.get(("view", "shift", corner)), sessions.get(("flat", "shift", corner))
        if view and flat:
            figures["lanes"][corner] = compare_lanes(judge, corner, view, flat, args.chains)

    # Forwarded clocks and mean arrival
    report = {}
    if args.signoff_report and os.path.isfile(args.signoff_report):
        report = json.load(open(args.signoff_report)).get("figures", {})
        figures["signoff_report"] = args.signoff_report
    for corner in args.corners:
        flat, view = sessions.get(("flat", "func", corner)), sessions.get(("view", "func", corner))
        if not flat or not view:
            continue
        figures["forwarded"][corner] = {}
        for kind, session in (("flat", flat), ("view", view)):
            figures["forwarded"][corner][kind] = {}
            for name in args.forwarded:
                found = session["forwarded"].get(name)
                if found is None:
                    judge.fail(f"{kind}_func_{corner}", f"no arrival at the forwarded clock pin {name}")
                    continue
                figures["forwarded"][corner][kind][name] = {"early_ps": found[0], "late_ps": found[1]}
    for mode in MODES:
        for clock in mean_clocks.get(mode, []):
            by_corner = figures["mean_arrival"].setdefault(f"{clock}_{mode}", {"clock": clock, "mode": mode})
            for corner in args.corners:
                flat, view = sessions.get(("flat", mode, corner)), sessions.get(("view", mode, corner))
                if not flat or not view:
                    continue
                entry = {}
                for kind, session, group in (("view_top", view, "top"), ("flat_top", flat, "top"),
                                             ("flat_lanes", flat, "lanes"), ("flat_all", flat, "all")):
                    found = session["means"].get((clock, group))
                    if found is None:
                        judge.fail(session["session"], f"no mean arrival of {clock} at the {group} registers")
                        continue
                    entry[f"{kind}_ps"] = found[1]
                    entry[f"{kind}_registers"] = found[0]
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key in report:
                    entry["signoff_report_ps"] = report[key] * 1000.0
                by_corner[corner] = entry

    figures["failures"] = judge.failures
    figures["status"] = "fail" if judge.failures else "pass"
    if not judge.failures:
        write_rst(args.rst, figures, args.corners, args.tolerance)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2, sort_keys=True)
        handle.write("\n")
    print(f"timing models against flat timing: {'FAIL' if judge.failures else 'PASS'}")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
