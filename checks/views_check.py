#!/usr/bin/env python3

import argparse
import os
import re
import sys

HEAD_BYTES = 1 << 16


def read_head(path):
    with open(path, "r", errors="replace") as handle:
        return handle.read(HEAD_BYTES)


def read_all(path):
    with open(path, "r", errors="replace") as handle:
        return handle.read()


def expect_name(kind, found, expected):
    if not found:
        return f"no {kind} line"
    if found != expected:
        return f"{kind} {found}, expected {expected}"
    return None


# GDS
def check_gds(path, level, empty_cells):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return f"top cells {' '.join(tops) or 'none'}, expected {level}", None
    top = layout.cell(level)

    # A cell is filled when it or a cell below it holds a shape. An unmerged block shows as an empty cell.
    filled = {}

    def is_filled(cell):
        if cell.cell_index() not in filled:
            own = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
            filled[cell.cell_index()] = own or any(is_filled(layout.cell(child)) for child in cell.each_child_cell())
        return filled[cell.cell_index()]

    called = [layout.cell(index) for index in top.called_cells()]
    for cell in sorted(called, key=lambda cell: cell.name):
        if cell.name not in empty_cells and not is_filled(cell):
            return f"cell {cell.name} holds no shapes", None
    if not is_filled(top):
        return f"cell {level} holds no shapes", None
    blocks = sorted({cell.name for cell in called if cell.child_cells() > 0})
    empty = sorted({cell.name for cell in called if cell.name in empty_cells})
    detail = f"top cell {level}, {len(called)} cells below it"
    if blocks:
        detail += f", blocks with layout: {' '.join(blocks)}"
    if empty:
        detail += f", without layout: {' '.join(empty)}"
    return None, detail


# LEF
def check_lef(path, level, die_size):
    text = read_all(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        return expect_name("MACRO", macros[0] if macros else None, level) or f"{len(macros)} MACROs", None
    problem = expect_name("MACRO", macros[0], level)
    if problem:
        return problem, None
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", text, re.M):
        return "no CLASS BLOCK", None
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
        return "no SIZE", None
    width, height = float(size.group(1)), float(size.group(2))
    if die_size and (abs(width - die_size[0]) > 1e-3 or abs(height - die_size[1]) > 1e-3):
        return f"SIZE {width} BY {height}, the DEF's die is {die_size[0]} BY {die_size[1]}", None
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    uses = set(re.findall(r"^\s*USE\s+(POWER|GROUND)\s*;", text, re.M))
    if uses != {"POWER", "GROUND"}:
        return "no power and ground pins", None
    obstructed = re.search(r"^\s*OBS\b", text, re.M) is not None
    return None, f"MACRO {level}, {width} x {height} um, {len(pins)} pins" + (", OBS" if obstructed else "")


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""\s*(?:(?P<open>\w+)\s*\((?P<args>[^()]*)\)\s*\{
                               |(?P<complex>\w+)\s*\((?P<complex_args>[^()]*)\)\s*;?
                               |(?P<simple>\w+)\s*:\s*(?P<value>[^;]*);
                               |(?P<close>\}))""", re.X)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")


def liberty_arcs(text):
    """{port: {(related pin, timing type): late delay or None}} for every pin and bus, and the buses that hold pins"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    ports, buses, stack = {}, set(), []
    position = 0
    while position < len(text):
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            if text[position:].strip():
                raise ValueError(f"unparsed text at character {position}: {text[position:position + 40]!r}")
            break
        position = token.end()
        if token.group("open"):
            group = {"kind": token.group("open"), "name": token.group("args").strip().strip('"'), "attributes": {},
                     "delays": []}
            if group["kind"] in ("pin", "bus"):
                ports.setdefault(group["name"], {})
                if group["kind"] == "pin" and stack and stack[-1]["kind"] == "bus":
                    buses.add(stack[-1]["name"])
            stack.append(group)
        elif token.group("complex"):
            if stack:
                stack[-1]["attributes"][token.group("complex")] = token.group("complex_args")
        elif token.group("simple"):
            if stack:
                stack[-1]["attributes"][token.group("simple")] = token.group("value").strip().strip('"')
        elif token.group("close"):
            if not stack:
                raise ValueError(f"unmatched brace at character {position}")
            group = stack.pop()
            owner = stack[-1] if stack else None
            if group["kind"] in ("cell_rise", "cell_fall") and owner and owner["kind"] == "timing":
                first = NUMBER.search(group["attributes"].get("values", ""))
                if first:
                    owner["delays"].append(float(first.group()))
            if group["kind"] == "timing" and owner and owner["kind"] in ("pin", "bus"):
                # The router's models give the early times in groups with an sdf_cond.
                late = "sdf_cond" not in group["attributes"]
                delay = max(group["delays"]) if late and group["delays"] else None
                timing_type = group["attributes"].get("timing_type", "combinational")
                arcs = ports[owner["name"]]
                for related in group["attributes"].get("related_pin", "").split():
                    delays = [value for value in (arcs.get((related, timing_type)), delay) if value is not None]
                    arcs[(related, timing_type)] = max(delays) if delays else None
    if stack:
        raise ValueError(f"group {stack[-1]['kind']} {stack[-1]['name']} is not closed")
    return ports, buses


def port_order(name):
    index = re.search(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(index.group(1)) if index else -1)


def check_scan_arcs(text, clock):
    """Setup and hold at every scan input and clock to output at every scan output, all on the clock given"""
    ports, buses = liberty_arcs(text)
    found = {}
    for kind, pattern in (("scan_in", r"scan_in(\[\d+\])?"), ("scan_out", r"scan_out(\[\d+\])?")):
        found[kind] = sorted((name for name in ports if re.fullmatch(pattern, name) and name not in buses),
                             key=port_order)
        if not found[kind]:
            return f"no {kind} pin", None, None
    for pin in found["scan_in"]:
        types = {timing_type for related, timing_type in ports[pin] if related == clock}
        if not any(t.startswith("setup") for t in types) or not any(t.startswith("hold") for t in types):
            return f"{pin} has no setup and hold arcs on {clock}", None, None
    delays = {}
    for pin in found["scan_out"]:
        arcs = {timing_type: delay for (related, timing_type), delay in ports[pin].items() if related == clock}
        if not set(arcs) & set(CLOCK_TO_OUTPUT):
            return f"{pin} has no clock-to-output arc on {clock}", None, None
        known = [arcs[t] for t in CLOCK_TO_OUTPUT if arcs.get(t) is not None]
        if not known:
            return f"{pin} has no delay table on its clock-to-output arc", None, None
        delays[pin] = max(known)
    count = len(found["scan_in"]) + len(found["scan_out"])
    return None, f"scan arcs on {clock} at {count} scan ports", delays


def check_lib(path, level, library_name, scan_clock, slower):
    """slower: (file name, scan_out delays) of the next slower corner's model, or None"""
    text = read_all(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    problem = expect_name("library", library and library.group(1), library_name)
    if problem:
        return problem, None, None
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        return expect_name("cell", cells[0] if cells else None, level) or f"{len(cells)} cells", None, None
    problem = expect_name("cell", cells[0], level)
    if problem:
        return problem, None, None
    pins = len(re.findall(r"^\s*(?:pin|bus)\s*\(", text, re.M))
    if not pins:
        return "cell has no pins", None, None
    problem, scan, delays = check_scan_arcs(text, scan_clock)
    if problem:
        return problem, None, None

    # A session with several corners loaded gives the fast model the slow clock-to-output.
    if slower:
        slower_name, slower_delays = slower
        for pin in sorted(set(delays) & set(slower_delays), key=port_order):
            if delays[pin] >= slower_delays[pin]:
                return (f"{pin} clock to output {delays[pin]:.1f} ps, not below {slower_delays[pin]:.1f} ps in "
                        f"{slower_name}"), None, None
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    detail = f"cell {level}, {pins} pins and buses" + (f", {voltage.group(1)} V" if voltage else "") + f", {scan}"
    if slower:
        detail += f", faster than {slower[0]}"
    return None, detail, delays


# NETLIST, DEF, SPEF, SDC
def check_verilog(path, level):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", read_all(path), re.M)
    if level not in modules:
        return f"modules {' '.join(modules) or 'none'}, expected {level}", None
    return None, f"module {level}"


def def_die(path):
    head = read_head(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    if not units or not die:
        return None
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def check_def(path, level):
    design = re.search(r"^DESIGN\s+(\S+)\s*;", read_head(path), re.M)
    problem = expect_name("DESIGN", design and design.group(1), level)
    if problem:
        return problem, None
    if not def_die(path):
        return "no DIEAREA", None
    return None, f"DESIGN {level}"


def check_spef(path, level):
    design = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", read_head(path), re.M)
    problem = expect_name("*DESIGN", design and design.group(1), level)
    if problem:
        return problem, None
    return None, f"*DESIGN {level}"


def check_sdc(path):
    clocks = re.findall(r"^\s*create_clock\b.*-name\s+(\S+)", read_all(path), re.M)
    if not clocks:
        return "no create_clock", None
    return None, f"clocks {' '.join(clocks)}"


def check_level(folder, level, corners, modes, empty_cells, shift_model, clocks):
    results = []
    base = os.path.join(folder, level)
    die_path = os.path.join(base, f"{level}.def")
    die_size = None
    files = [(f"{level}.gds", lambda path: check_gds(path, level, empty_cells)),
             (f"{level}.def", lambda path: check_def(path, level)),
             (f"{level}.lef", lambda path: check_lef(path, level, die_size)),
             (f"{level}.v", lambda path: check_verilog(path, level)),
             (f"{level}.spef", lambda path: check_spef(path, level))]

    # Each mode's models from the slowest corner to the fastest, each compared with the last one that passed
    models = [(level, clocks["func"])] + ([(f"{level}_shift", clocks["shift"])] if shift_model else [])
    slower = {}

    def model_check(prefix, corner, clock):
        def check(path):
            problem, detail, delays = check_lib(path, level, f"{prefix}_{corner}", clock, slower.get(prefix))
            if not problem:
                slower[prefix] = (f"{prefix}_{corner}.lib", delays)
            return problem, detail
        return check

    files += [(f"{prefix}_{corner}.lib", model_check(prefix, corner, clock))
              for prefix, clock in models for corner in corners]
    files += [(f"{level}_{mode}.sdc", check_sdc) for mode in modes]
    for name, check in files:
        path = os.path.join(base, name)
        if not os.path.isfile(path):
            results.append((name, "missing", None))
            continue
        if os.path.getsize(path) == 0:
            results.append((name, "empty", None))
            continue
        try:
            problem, detail = check(path)
        except Exception as error:
            problem, detail = f"cannot be read ({type(error).__name__}: {error})", None
        if path == die_path and not problem:
            die_size = def_die(path)
        results.append((name, problem, detail))
    return results


def main():
    parser = argparse.ArgumentParser(description="Each view present, non-empty and named for its level")
    parser.add_argument("--dir", required=True, help="views folder, one subfolder a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="from the slowest to the fastest")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--empty-cells", nargs="*", default=[],
                        help="cells that may stand in a GDS without layout, such as a macro that the kit does not draw")
    parser.add_argument("--shift-levels", nargs="*", default=[],
                        help="levels that also have a shift-mode model, NAME_shift_CORNER.lib")
    parser.add_argument("--func-clock", default="clk_core", help="clock pin of the scan arcs in the functional models")
    parser.add_argument("--shift-clock", default="scan_clk", help="clock pin of the scan arcs in the shift models")
    args = parser.parse_args()

    clocks = {"func": args.func_clock, "shift": args.shift_clock}
    failures = 0
    for level in args.levels:
        results = check_level(args.dir, level, args.corners, args.modes, set(args.empty_cells),
                              level in args.shift_levels, clocks)
        for name, problem, detail in results:
            if problem:
                failures += 1
                print(f"FAIL {name}: {problem}")
            else:
                print(f"PASS {name}: {detail}")
    print(f"views of {' '.join(args.levels)}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
