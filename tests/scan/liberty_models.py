#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

STATEMENT = re.compile(r"([^;{}]*)([;{}])")
HEADER = re.compile(r"^\s*([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*$")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_][\w.]*)\s*:\s*(.*?)\s*$")

# Flops update a little after their clock edge, so that a clock tree without delays never lets a flop see its
# neighbour's new state on the same edge (ps).
CLOCK_TO_Q = 10

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.\[\]]*)|([01])|(.))")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def parse_cells(path, wanted):
    """Cell name -> {"pins": {name: attributes}, "ff": ..., "latch": ..., "attributes": ...} for wanted cells."""
    cells = {}
    stack = []
    for body, end in STATEMENT.findall(read_text(path)):
        if end == "{":
            match = HEADER.match(body.replace("\\\n", " "))
            kind, args = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
            node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(node)
            stack.append(node)
            if kind == "cell" and args not in wanted:
                node["skip"] = True
        elif end == "}":
            node = stack.pop()
            if node["kind"] == "cell" and not node.get("skip"):
                cells[node["args"]] = node
            if node.get("skip") and stack:
                stack[-1]["groups"].pop()
        elif stack and not any(item.get("skip") for item in stack):
            match = ATTRIBUTE.match(body)
            if match:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
    return cells


def expression(text):
    """Liberty boolean function -> Verilog expression."""
    tokens = [match for match in TOKEN.findall(text) if any(match)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("", "", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, constant, symbol = take()
        if name:
            result = name
        elif constant:
            result = "1'b" + constant
        elif symbol == "(":
            result = "(" + alternative() + ")"
            if take()[2] != ")":
                raise ValueError("unbalanced function: " + text)
        elif symbol == "!":
            result = "~" + primary()
        else:
            raise ValueError("bad function: " + text)
        while peek()[2] == "'":
            take()
            result = "~" + result
        return result

    def conjunction():
        result = primary()
        while True:
            name, constant, symbol = peek()
            if symbol in ("*", "&"):
                take()
            elif not (name or constant or symbol in ("(", "!")):
                return result
            result = "(" + result + " & " + primary() + ")"

    def exclusive():
        result = conjunction()
        while peek()[2] == "^":
            take()
            result = "(" + result + " ^ " + conjunction() + ")"
        return result

    def alternative():
        result = exclusive()
        while peek()[2] in ("+", "|"):
            take()
            result = "(" + result + " | " + exclusive() + ")"
        return result

    result = alternative()
    if position != len(tokens):
        raise ValueError("trailing text in function: " + text)
    return result


def model(name, cell):
    pins = {group["args"]: group["attributes"] for group in cell["groups"] if group["kind"] == "pin"}
    signal = {pin: attributes for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output")}
    ports = ", ".join(
        ("output " if attributes["direction"] == "output" else "input ") + pin for pin, attributes in signal.items()
    )
    lines = [f"module {name} ({ports});"]

    storage = [group for group in cell["groups"] if group["kind"] in ("ff", "latch")]
    gate_type = cell["attributes"].get("clock_gating_integrated_cell", "")
    for group in storage:
        state, inverse = [item.strip() for item in group["args"].split(",")]
        attributes = group["attributes"]
        if "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if group["kind"] == "ff":
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(
                f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= #{CLOCK_TO_Q} {expression(attributes['next_state'])};"
            )
        else:
            lines.append(f"  always @(*) if ({expression(attributes['enable'])}) {state} = {expression(attributes['data_in'])};")

    if gate_type:
        if gate_type != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate type {gate_type} is not modelled")
        role = {}
        for pin, attributes in signal.items():
            for key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        enables = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg enable_latched;")
        lines.append(f"  always @(*) if (!{clock}) enable_latched = {enables};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;")
    else:
        for pin, attributes in signal.items():
            if attributes["direction"] != "output":
                continue
            if "function" not in attributes:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(attributes['function'])};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(paths):
    """Cells that a netlist uses, each with whether any instance of it has a connection."""
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_\w+)\s+\S+\s*\((\s*\))?", re.M)
    for path in paths:
        with open(path) as handle:
            for match in instance.finditer(handle.read()):
                cells[match.group(1)] = cells.get(match.group(1), False) or not match.group(2)
    return cells


# The kit's own Verilog models cover only some of its flavours, so the models are written from the Liberty views at
# run time, under the build folder.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = used_cells(args.netlist)
    wanted = set(used)
    found = {}
    for path in args.lib:
        for name, cell in parse_cells(path, wanted - set(found)).items():
            found[name] = cell

    # Taps, fill and other cells with no Liberty view are allowed only where nothing connects to them
    physical = sorted(name for name in wanted - set(found) if not used[name])
    missing = sorted(name for name in wanted - set(found) if used[name])
    if missing:
        sys.exit("no Liberty view for " + ", ".join(missing))

    with open(args.out, "w") as handle:
        handle.write("// Generated by tests/scan/liberty_models.py from the kit's Liberty views\n")
        handle.write("`timescale 1ps/1ps\n")
        for name in sorted(found):
            handle.write(model(name, found[name]))
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    print(f"{len(found)} cell models and {len(physical)} empty physical cells written to {args.out}")


if __name__ == "__main__":
    main()
