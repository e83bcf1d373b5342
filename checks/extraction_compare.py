#!/usr/bin/env python3

import argparse
import difflib
import os
import re
import sys

META = ("level", "side", "corner", "sdc", "spef", "count", "unannotated_loaded_drivers")
PATH_FIELDS = ("rank", "endpoint", "startpoint", "group", "slack", "arrival", "required", "data_net", "data_cell",
               "launch_clock", "capture_clock", "clock_net", "kind")
# A path is the worst to its endpoint on this side, or the other side's worst path timed here pin by pin
PATH_KINDS = ("worst", "other_side")
STAGE_FIELDS = ("rank", "part", "pin", "cell", "edge", "fanout", "cap", "slew", "delay", "time", "kind", "net")
TERM_FIELDS = ("rank", "section", "text", "delay", "time")
PATH_NUMBERS = ("slack", "arrival", "required", "data_net", "data_cell", "launch_clock", "capture_clock", "clock_net")
PARTS = ("launch_clock", "data", "capture_clock")
SIDES = ("flow", "signoff")
SIDE_NAMES = {"flow": "flow", "signoff": "sign-off"}

# Report values have three decimals, so sums of them agree to rounding
SUM_TOLERANCE = 0.002

# A stage is marked where its load, input slew or wire differs by at least these
CAP_SHARE = 0.02
SLEW_PS = 1.0
WIRE_SHARE = 0.05


def number(text, name):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{name} '{text}' is not a number")


def read_paths(path, side, level, corner, problems):
    """The file's paths by endpoint, each with its stages and other report lines, or None when it can't be read."""
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return None
    result = {"file": path, "meta": {}, "unannotated": set(), "paths": {}, "order": [], "other_side": {}}
    current = None
    rank = 0
    ended = None
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if ended is not None:
                    raise ValueError("after the end line")
                kind = fields[0]
                if kind == "meta" and len(fields) == 3 and fields[1] in META:
                    if fields[1] in result["meta"]:
                        raise ValueError(f"{fields[1]} twice")
                    result["meta"][fields[1]] = fields[2]
                elif kind == "unannotated" and len(fields) == 2 and fields[1]:
                    result["unannotated"].add(fields[1])
                elif kind == "path" and len(fields) == len(PATH_FIELDS) + 1:
                    record = dict(zip(PATH_FIELDS, fields[1:]))
                    rank += 1
                    if record["rank"] != str(rank):
                        raise ValueError(f"rank {record['rank']} out of order")
                    if not record["endpoint"] or not record["startpoint"]:
                        raise ValueError("no endpoint or startpoint")
                    if record["kind"] not in PATH_KINDS:
                        raise ValueError(f"kind {record['kind']}")
                    if record["kind"] == "worst" and result["other_side"]:
                        raise ValueError("worst path after the other side's")
                    paths = result["paths"] if record["kind"] == "worst" else result["other_side"]
                    if record["endpoint"] in paths:
                        raise ValueError(f"endpoint {record['endpoint']} twice")
                    for name in PATH_NUMBERS:
                        record[name] = number(record[name], name)
                    record["rank"] = int(record["rank"])
                    record["stages"] = []
                    record["terms"] = []
                    paths[record["endpoint"]] = record
                    if record["kind"] == "worst":
                        result["order"].append(record["endpoint"])
                    current = record
                elif kind == "stage" and len(fields) == len(STAGE_FIELDS) + 1:
                    stage = dict(zip(STAGE_FIELDS, fields[1:]))
                    if current is None or stage["rank"] != str(current["rank"]):
                        raise ValueError("stage of no path")
                    if stage["part"] not in PARTS or stage["kind"] not in ("cell", "net"):
                        raise ValueError("unknown part or kind")
                    if stage["edge"] not in ("rise", "fall") or not stage["pin"]:
                        raise ValueError("no edge or pin")
                    for name in ("slew", "delay", "time"):
                        stage[name] = number(stage[name], name)
                    if stage["kind"] == "cell":
                        stage["cap"] = number(stage["cap"], "cap")
                        stage["fanout"] = int(number(stage["fanout"], "fanout"))
                    elif stage["cap"] or stage["fanout"]:
                        raise ValueError("load on a net stage")
                    else:
                        stage["cap"] = None
                    current["stages"].append(stage)
                elif kind == "term" and len(fields) == len(TERM_FIELDS) + 1:
                    term = dict(zip(TERM_FIELDS, fields[1:]))
                    if current is None or term["rank"] != str(current["rank"]):
                        raise ValueError("line of no path")
                    if term["section"] not in ("arrival", "required") or not term["text"]:
                        raise ValueError("unknown section")
                    term["delay"] = number(term["delay"], "delay")
                    term["time"] = number(term["time"], "time")
                    current["terms"].append(term)
                elif kind == "end" and len(fields) == 2:
                    ended = int(number(fields[1], "count"))
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                problems.append(f"{path}:{line_number}: unparsed line ({error}): {line.strip()[:160]}")
                return None
    if ended is None:
        problems.append(f"{path}: no end line")
        return None
    count = len(result["order"]) + len(result["other_side"])
    failed = len(problems)
    if ended != count:
        problems.append(f"{path}: end line counts {ended} paths, the file has {count}")
    for name in META:
        if name not in result["meta"]:
            problems.append(f"{path}: no meta line {name}")
    meta = result["meta"]
    if meta.get("side", side) != side:
        problems.append(f"{path}: side {meta['side']}, expected {side}")
    if meta.get("level", level) != level:
        problems.append(f"{path}: level {meta['level']}, expected {level}")
    if meta.get("corner", corner) != corner:
        problems.append(f"{path}: corner {meta['corner']}, expected {corner}")
    if meta.get("unannotated_loaded_drivers", "0") != str(len(result["unannotated"])):
        problems.append(f"{path}: {meta['unannotated_loaded_drivers']} unannotated loaded drivers counted, "
                        f"{len(result['unannotated'])} listed")
    for record in list(result["paths"].values()) + list(result["other_side"].values()):
        check_sums(path, record, problems)
    return result if len(problems) == failed else None


def part_sums(stages):
    sums = {"data_net": 0.0, "data_cell": 0.0, "launch_clock": 0.0, "capture_clock": 0.0, "clock_net": 0.0}
    for stage in stages:
        if stage["part"] == "data":
            sums["data_" + stage["kind"]] += stage["delay"]
        else:
            sums[stage["part"]] += stage["delay"]
            if stage["kind"] == "net":
                sums["clock_net"] += stage["delay"]
    return sums


def check_sums(path, record, problems):
    """The path's figures must follow from its own stages, or the report was cut or misread."""
    data = [stage for stage in record["stages"] if stage["part"] == "data"]
    if not data:
        problems.append(f"{path}: path {record['rank']}: no data stage")
        return
    if data[0]["pin"] != record["startpoint"] or data[-1]["pin"] != record["endpoint"]:
        problems.append(f"{path}: path {record['rank']}: stages run from {data[0]['pin']} to {data[-1]['pin']}")
    if abs(data[-1]["time"] - record["arrival"]) > SUM_TOLERANCE:
        problems.append(f"{path}: path {record['rank']}: arrival {record['arrival']:.3f} but the endpoint's stage "
                        f"is at {data[-1]['time']:.3f}")
    if abs(record["required"] - record["arrival"] - record["slack"]) > SUM_TOLERANCE:
        problems.append(f"{path}: path {record['rank']}: slack {record['slack']:.3f} is not required less arrival")
    for name, value in part_sums(record["stages"]).items():
        if abs(value - record[name]) > SUM_TOLERANCE:
            problems.append(f"{path}: path {record['rank']}: {name} {record[name]:.3f} but its stages sum to "
                            f"{value:.3f}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, wanted, problems):
    """Wire capacitance (fF, ground and coupling) and resistance (ohm) of the wanted nets, and of all nets."""
    if not os.path.isfile(path):
        problems.append(f"{path}: missing")
        return None
    names = {}
    nets = {}
    totals = {"nets": 0, "total": 0.0, "coupling": 0.0, "resistance": 0.0}
    cap_scale = 1000.0
    res_scale = 1.0
    section = None
    net = None
    units = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    with open(path, errors="replace") as file:
        for line in file:
            words = line.split()
            if not words:
                if section == "map":
                    section = None
                continue
            head = words[0]
            if head == "*C_UNIT" and len(words) == 3 and words[2] in units:
                cap_scale = float(words[1]) * units[words[2]]
            elif head == "*R_UNIT" and len(words) == 3 and words[2] in units:
                res_scale = float(words[1]) * units[words[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = unescape(words[1])
            elif head == "*D_NET" and len(words) >= 3:
                section = "net"
                name = names.get(words[1], unescape(words[1]))
                total = float(words[2]) * cap_scale
                totals["nets"] += 1
                totals["total"] += total
                net = {"total": total, "coupling": 0.0, "resistance": 0.0, "resistors": 0}
                if name in wanted:
                    nets[name] = net
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC") and section in ("net", "CONN", "CAP", "RES", "INDUC"):
                section = head[1:]
            elif head == "*END":
                section = None
                net = None
            elif section == "CAP" and len(words) == 4:
                value = float(words[3]) * cap_scale
                net["coupling"] += value
                totals["coupling"] += value
            elif section == "RES" and len(words) == 4:
                value = float(words[3]) * res_scale
                net["resistance"] += value
                net["resistors"] += 1
                totals["resistance"] += value
    if not totals["nets"]:
        problems.append(f"{path}: no net")
        return None
    return {"nets": nets, "totals": totals}


def wire_text(wire):
    if wire is None:
        return "not in file"
    return f"{wire['total']:.2f}fF cc {wire['coupling']:.2f} R {wire['resistance']:.0f}"


def share(new, old):
    return (new - old) / old if old else 0.0


def stage_key(stage):
    return (stage["part"], stage["pin"], stage["kind"])


def stage_cause(flow_stage, signoff_stage, flow_wire, signoff_wire, unannotated):
    """A short label for what differs at this stage; empty when nothing passes the marks."""
    causes = []
    if flow_stage["kind"] == "cell":
        if abs(share(flow_stage["cap"], signoff_stage["cap"])) >= CAP_SHARE:
            causes.append(f"load {share(flow_stage['cap'], signoff_stage['cap']):+.0%}")
    else:
        if abs(flow_stage["slew"] - signoff_stage["slew"]) >= SLEW_PS:
            causes.append("slew at the pin")
    if flow_wire is None or signoff_wire is None:
        if flow_wire is not signoff_wire:
            causes.append("net in one file only")
    else:
        if abs(share(flow_wire["resistance"], signoff_wire["resistance"])) >= WIRE_SHARE:
            causes.append(f"wire R {share(flow_wire['resistance'], signoff_wire['resistance']):+.0%}")
        flow_ground = flow_wire["total"] - flow_wire["coupling"]
        signoff_ground = signoff_wire["total"] - signoff_wire["coupling"]
        if flow_stage["kind"] == "cell" and abs(share(flow_wire["total"], signoff_wire["total"])) >= WIRE_SHARE:
            causes.append(f"wire C {share(flow_wire['total'], signoff_wire['total']):+.0%} (ground "
                          f"{flow_ground - signoff_ground:+.2f}fF, coupling "
                          f"{flow_wire['coupling'] - signoff_wire['coupling']:+.2f}fF)")
    for side, names in unannotated.items():
        if flow_stage["pin"] in names:
            causes.append(f"no parasitics on the {SIDE_NAMES[side]} side")
    return ", ".join(causes)


def data_pins(record):
    return [(stage["pin"], stage["edge"]) for stage in record["stages"] if stage["part"] == "data"]


def instance(pin):
    return pin.rpartition("/")[0]


def is_within(pins, longer):
    """Whether the pins come in this order along the longer path."""
    remaining = iter(longer)
    return all(pin in remaining for pin in pins)


def describe(level, endpoint, paths, spefs, unannotated):
    """Lines that break one path's difference down by part and by stage."""
    flow, signoff = paths["flow"], paths["signoff"]
    lines = []
    difference = signoff["slack"] - flow["slack"]
    lines.append(f"DIFF {level} {endpoint}: slack flow {flow['slack']:.1f} ps, sign-off {signoff['slack']:.1f} ps, "
                 f"sign-off less flow {difference:+.1f} ps")
    lines.append(f"  startpoint flow {flow['startpoint']}, sign-off {signoff['startpoint']}")

    # SAME PATH OR NOT
    # Where sign-off's worst path is another, the flow's path as sign-off's session timed it is compared instead
    flow_data = data_pins(flow)
    signoff_data = data_pins(signoff)
    if flow_data != signoff_data:
        only_flow = [pin for pin, edge in flow_data if (pin, edge) not in signoff_data]
        only_signoff = [pin for pin, edge in signoff_data if (pin, edge) not in flow_data]
        lines.append(f"  the worst paths differ: {len(only_flow)} pins only on the flow's"
                     f"{' (first ' + only_flow[0] + ')' if only_flow else ''}, {len(only_signoff)} only on "
                     f"sign-off's{' (first ' + only_signoff[0] + ')' if only_signoff else ''}")
        other = paths.get("retimed")
        if other is not None and is_within(flow_data, data_pins(other)):
            extra = len(data_pins(other)) - len(flow_data)
            if extra:
                lines.append(f"  sign-off's session found the flow's pins on a path with {extra} more output pins "
                             f"inside cells; those stages are marked")
            lines.append(f"  the flow's path with sign-off's parasitics: slack {other['slack']:.1f} ps, so "
                         f"{other['slack'] - flow['slack']:+.1f} ps on the same path and "
                         f"{signoff['slack'] - other['slack']:+.1f} ps from sign-off's worst path being another; "
                         f"the flow's path is compared below")
            signoff = other
        else:
            lines.append("  the flow's path was not timed with sign-off's parasitics; the common stages are compared")

    # PARTS
    flow_sums = part_sums(flow["stages"])
    signoff_sums = part_sums(signoff["stages"])
    lines.append(f"  {'part':<44}{'flow':>10}{'sign-off':>10}{'change':>10}")
    rows = [("launch clock", "launch_clock"), ("data path, cells", "data_cell"), ("data path, nets", "data_net"),
            ("capture clock", "capture_clock")]
    for label, name in rows:
        lines.append(f"  {label:<44}{flow_sums[name]:>10.1f}{signoff_sums[name]:>10.1f}"
                     f"{signoff_sums[name] - flow_sums[name]:>+10.1f}")
    flow_terms = {(term["section"], term["text"]): term["delay"] for term in flow["terms"]}
    signoff_terms = {(term["section"], term["text"]): term["delay"] for term in signoff["terms"]}
    for key in list(dict.fromkeys(list(flow_terms) + list(signoff_terms))):
        if key in flow_terms and key in signoff_terms and abs(flow_terms[key] - signoff_terms[key]) < 0.05:
            continue
        flow_value = flow_terms.get(key)
        signoff_value = signoff_terms.get(key)
        change = "" if flow_value is None or signoff_value is None else f"{signoff_value - flow_value:>+10.1f}"
        lines.append(f"  {(key[0] + ': ' + key[1])[:43]:<44}"
                     f"{'-' if flow_value is None else format(flow_value, '.1f'):>10}"
                     f"{'-' if signoff_value is None else format(signoff_value, '.1f'):>10}{change:>10}")
    lines.append(f"  {'arrival':<44}{flow['arrival']:>10.1f}{signoff['arrival']:>10.1f}"
                 f"{signoff['arrival'] - flow['arrival']:>+10.1f}")
    lines.append(f"  {'required':<44}{flow['required']:>10.1f}{signoff['required']:>10.1f}"
                 f"{signoff['required'] - flow['required']:>+10.1f}")

    # STAGES
    # Each stage with its delay on both sides, in path order. A driver's row gives its load and the wire it drives,
    # a load pin's row its slew and the wire's delay to it. A stage on one side only has a dash on the other. Clock
    # stages that moved by less than 0.1 ps are only counted.
    lines.append(f"  {'part':<14}{'kind':<5}{'delay flow':>11}{'sign-off':>9}{'change':>8}{'slew flow':>10}"
                 f"{'sign-off':>9}{'load flow':>10}{'sign-off':>9}  pin (cell), wire flow / sign-off, cause")
    quiet = 0
    wires = {"flow": [], "signoff": []}
    flow_keys = [stage_key(stage) for stage in flow["stages"]]
    signoff_keys = [stage_key(stage) for stage in signoff["stages"]]
    pairs = []
    for tag, flow_start, flow_end, signoff_start, signoff_end in \
            difflib.SequenceMatcher(None, flow_keys, signoff_keys, autojunk=False).get_opcodes():
        if tag == "equal":
            pairs += [(flow["stages"][flow_start + at], signoff["stages"][signoff_start + at])
                      for at in range(flow_end - flow_start)]
        else:
            pairs += [(stage, None) for stage in flow["stages"][flow_start:flow_end]]
            pairs += [(None, stage) for stage in signoff["stages"][signoff_start:signoff_end]]
    # An output pin on one side only is an arc inside the next cell (a full adder's carry on the way to its sum),
    # so its delay is added to that cell's change
    inside = {"flow": 0.0, "signoff": 0.0}
    for stage, other in pairs:
        either = stage or other
        if either["kind"] == "net" or (stage and other and instance(stage["pin"]) != instance(inside.get("pin", ""))):
            inside = {"flow": 0.0, "signoff": 0.0}
        if (stage is None) != (other is None) and either["kind"] == "cell":
            inside["flow" if other is None else "signoff"] += either["delay"]
            inside["pin"] = either["pin"]
        if stage is None or other is None:
            side = "flow" if other is None else "sign-off"
            lines.append(f"  {either['part']:<14}{either['kind']:<5}"
                         f"{format(stage['delay'], '.1f') if stage else '-':>11}"
                         f"{format(other['delay'], '.1f') if other else '-':>9}{'':>8}"
                         f"{format(stage['slew'], '.1f') if stage else '-':>10}"
                         f"{format(other['slew'], '.1f') if other else '-':>9}{'':>19}  {either['pin']} "
                         f"({either['cell']}), on the {side} path only")
            continue
        change = other["delay"] - stage["delay"]
        flow_wire = spefs["flow"]["nets"].get(stage["net"]) if spefs else None
        signoff_wire = spefs["signoff"]["nets"].get(stage["net"]) if spefs else None
        if stage["part"] == "data" and stage["kind"] == "cell" and spefs:
            wires["flow"].append(flow_wire)
            wires["signoff"].append(signoff_wire)
        if stage["part"] != "data" and abs(change) < 0.1:
            quiet += 1
            continue
        cause = stage_cause(stage, other, flow_wire, signoff_wire, unannotated) if spefs else \
            stage_cause(stage, other, None, None, unannotated).replace("net in one file only", "")
        if stage["kind"] == "cell" and "pin" in inside and instance(inside["pin"]) == instance(stage["pin"]):
            whole = other["delay"] + inside["signoff"] - stage["delay"] - inside["flow"]
            cause = f"{cause + ', ' if cause else ''}cell {whole:+.1f} with {inside['pin']}"
        load = f"{stage['cap']:>10.2f}{other['cap']:>9.2f}" if stage["kind"] == "cell" else f"{'':>19}"
        wire = f"{wire_text(flow_wire)} / {wire_text(signoff_wire)}" if spefs and stage["kind"] == "cell" else ""
        lines.append(f"  {stage['part']:<14}{stage['kind']:<5}{stage['delay']:>11.1f}{other['delay']:>9.1f}"
                     f"{change:>+8.1f}{stage['slew']:>10.1f}{other['slew']:>9.1f}{load}  {stage['pin']} "
                     f"({stage['cell']}){', ' + wire if wire else ''}{', ' + cause if cause else ''}")
    if quiet:
        lines.append(f"  {quiet} clock stages within 0.1 ps not listed")

    # CAUSE
    # The largest part of the change names the cause. Cell delays follow the load that the wire puts on the
    # driver, net delays the wire's resistance against its capacitance.
    effects = {
        "launch clock": flow_sums["launch_clock"] - signoff_sums["launch_clock"],
        "data path cells": flow_sums["data_cell"] - signoff_sums["data_cell"],
        "data path nets": flow_sums["data_net"] - signoff_sums["data_net"],
        "capture clock": signoff_sums["capture_clock"] - flow_sums["capture_clock"],
    }
    # Slack moves against the arrival side and with the required side
    for key in dict.fromkeys(list(flow_terms) + list(signoff_terms)):
        if key in flow_terms and key in signoff_terms:
            change = signoff_terms[key] - flow_terms[key]
            effects[key[1]] = -change if key[0] == "arrival" else change
    ranked = sorted(effects.items(), key=lambda item: -abs(item[1]))
    summary = ", ".join(f"{name} {value:+.1f}" for name, value in ranked if abs(value) >= 0.5)
    lines.append(f"  slack change by part (ps): {summary if summary else 'none over 0.5 ps'}")
    if spefs and all(wire is not None for wire in wires["flow"] + wires["signoff"]) and wires["flow"]:
        flow_total = sum(wire["total"] for wire in wires["flow"])
        signoff_total = sum(wire["total"] for wire in wires["signoff"])
        flow_coupling = sum(wire["coupling"] for wire in wires["flow"])
        signoff_coupling = sum(wire["coupling"] for wire in wires["signoff"])
        flow_res = sum(wire["resistance"] for wire in wires["flow"])
        signoff_res = sum(wire["resistance"] for wire in wires["signoff"])
        lines.append(f"  data nets' wire: C flow {flow_total:.2f} fF (coupling {flow_coupling:.2f}), sign-off "
                     f"{signoff_total:.2f} fF (coupling {signoff_coupling:.2f}), "
                     f"flow {share(flow_total, signoff_total):+.1%}; "
                     f"R flow {flow_res:.0f}, sign-off {signoff_res:.0f} ohm, flow {share(flow_res, signoff_res):+.1%}")
    elif spefs:
        lines.append("  data nets' wire: some nets are in one file only")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths timed with the flow's parasitics against "
                                     "sign-off's extraction of the same layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="paths timed with the flow's parasitics")
    parser.add_argument("--signoff", required=True, help="paths timed with sign-off's extraction")
    parser.add_argument("--flow-spef", help="the flow's parasitics, for the wires of differing paths")
    parser.add_argument("--signoff-spef", help="sign-off's parasitics")
    parser.add_argument("--paths", type=int, default=20, help="worst paths of each side")
    parser.add_argument("--limit-ps", type=float, default=10.0, help="differences above this are broken down")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    problems = []
    files = {"flow": args.flow, "signoff": args.signoff}
    results = {side: read_paths(files[side], side, args.level, args.corner, problems) for side in SIDES}
    for side in SIDES:
        if results[side] is not None and len(results[side]["order"]) < args.paths:
            problems.append(f"{files[side]}: {len(results[side]['order'])} paths, fewer than {args.paths}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # JOIN
    # The worst paths of each side, each endpoint timed on both
    endpoints = []
    for side in SIDES:
        for endpoint in results[side]["order"][:args.paths]:
            if endpoint not in endpoints:
                endpoints.append(endpoint)
    for endpoint in endpoints:
        for side in SIDES:
            if endpoint not in results[side]["paths"]:
                problems.append(f"{args.level}: endpoint {endpoint} missing on the {side} side")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    endpoints.sort(key=lambda endpoint: results["flow"]["paths"][endpoint]["slack"])

    print(f"{args.level} at {args.corner}: setup slack with the flow's parasitics ({results['flow']['meta']['spef']}) "
          f"and with sign-off's ({results['signoff']['meta']['spef']}), the {args.paths} worst paths of each, "
          f"{len(endpoints)} endpoints; change is sign-off less flow, in ps")
    for side in SIDES:
        print(f"loaded drivers without parasitics, {SIDE_NAMES[side]}: {len(results[side]['unannotated'])}")
    print(f"{'rank flow':>9}{'sign-off':>9}{'slack flow':>11}{'sign-off':>9}{'change':>8}  {'path':<6}endpoint")
    over = []
    for endpoint in endpoints:
        flow = results["flow"]["paths"][endpoint]
        signoff = results["signoff"]["paths"][endpoint]
        change = signoff["slack"] - flow["slack"]
        if abs(change) > args.limit_ps:
            over.append(endpoint)
        same = "same" if data_pins(flow) == data_pins(signoff) else "other"
        print(f"{flow['rank']:>9}{signoff['rank']:>9}{flow['slack']:>11.1f}{signoff['slack']:>9.1f}{change:>+8.1f}"
              f"  {same:<6}{endpoint}{'  *' if abs(change) > args.limit_ps else ''}")

    # WIRES
    # The nets of the differing paths are looked up in both parasitics files, with each file's totals
    spefs = None
    if over and args.flow_spef and args.signoff_spef:
        wanted = set()
        for endpoint in over:
            records = [results[side]["paths"][endpoint] for side in SIDES]
            if endpoint in results["signoff"]["other_side"]:
                records.append(results["signoff"]["other_side"][endpoint])
            for record in records:
                wanted.update(stage["net"] for stage in record["stages"] if stage["net"])
        spefs = {"flow": read_spef(args.flow_spef, wanted, problems),
                 "signoff": read_spef(args.signoff_spef, wanted, problems)}
        if problems:
            for problem in problems:
                print(f"FAIL {problem}")
            return 1
        for side in SIDES:
            totals = spefs[side]["totals"]
            print(f"parasitics, {SIDE_NAMES[side]}: {totals['nets']} nets, wire C {totals['total'] / 1000:.3f} pF "
                  f"(coupling {totals['coupling'] / 1000:.3f}), wire R {totals['resistance'] / 1000:.0f} kohm")

    print()
    unannotated = {side: results[side]["unannotated"] for side in SIDES}
    for endpoint in over:
        paths = {side: results[side]["paths"][endpoint] for side in SIDES}
        retimed = results["signoff"]["other_side"].get(endpoint)
        if retimed is not None:
            paths["retimed"] = retimed
        for line in describe(args.level, endpoint, paths, spefs, unannotated):
            print(line)
        print()
    print(f"PASS {args.level}: {len(endpoints)} endpoints compared, {len(over)} differ by more than "
          f"{args.limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
