#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d)")
CLOCK_TREE_CELL = re.compile(r"^(BUF|INV|HB\d|ICG)")

# ASAP7 output pins; every other standard-cell pin is an input
CELL_OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}

# FLOW-INSERTED CELLS
# Names given by the flow, matched before the RTL units. A buffer or inverter that carries a clock is clock tree
# whatever its name.
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY)_")
SPARE = re.compile(r"^spare_")
SCAN = re.compile(r"^scan_(lockup|port_in|port_out|mode_repeater)")
REPAIR = re.compile(r"^(rebuffer|hold|split|input|output|wire|load_slew|max_length)\d")

# RTL UNITS
# (key, label, instance pattern), first match wins.
LEVEL_UNITS = {
    "svr_lane": [
        ("fir", "FIR (mimo_fir)", r"u_fir\."),
        ("lms", "LMS (lms)", r"u_lms\."),
        ("derotator", "Derotator (derotator)", r"u_derotator\."),
        ("slicer", "Slicer (slicer)", r"u_slicer\."),
        ("input", "Input (lane_input)", r"u_input\."),
        ("output", "Output (lane_output)", r"u_output\."),
        ("registers", "Registers (lane_regs)", r"u_regs\."),
        ("clocks", "Clocks and reset flops (lane_clocks)", r"(u_clocks\.|core_reset_n\$|half_reset_n\$)"),
    ],
    "svr": [
        ("adc_capture", "Channelizer: capture (adc_capture)", r"u_channelizer\.u_adc_capture\."),
        ("hb_r2c", "Channelizer: half-band to complex (hb_r2c, 3)", r"u_channelizer\.g_component\[\d+\]\.u_hb_r2c\."),
        ("pfb", "Channelizer: polyphase filter bank (pfb, 3)", r"u_channelizer\.g_component\[\d+\]\.u_pfb\."),
        ("dft10", "Channelizer: ten-point DFT (dft10, 3)", r"u_channelizer\.g_component\[\d+\]\.u_dft10\."),
        ("bus_registers", "Channelizer: subcarrier bus registers and phase", r"u_channelizer\."),
        ("tap_banks", "Tap banks (macros, Liberty power)", r"u_tap_bank\d+\.u_ram(_\d+)?$"),
        ("register_file", "Register file (axi_regs)", r"u_axi_regs\."),
        ("tap_control", "Tap control (tap_ctrl)", r"u_tap_ctrl\."),
        ("gather", "Gather (gather)", r"u_gather\."),
        ("clock_control", "Clock control and reset synchronizers", r"(u_clock_ctrl|u_core_rst_sync|u_half_rst_sync)\."),
        ("lanes", "Lanes (zero in the list)", r"u_lane\d+$"),
    ],
}

# Partitions and macros whose pins bound a trace; at the top a repair buffer on a lane's or the block's pins is a
# bus repeater.
PARTITION_CELLS = {"svr": {"svr_lane"}, "svr_lane": set()}

FLOW_UNITS = [
    ("buses", "Buses and repeaters"),
    ("repair", "Repair buffers"),
    ("spares", "Spares"),
    ("clock_tree", "Clock tree"),
    ("scan", "Scan lock-up latches and scan buffers"),
    ("physical", "Fill, tap and end cells"),
    ("unassigned", "Unassigned"),
]

COMPONENTS = [
    ("clock_tree", "Clock tree (buffers, inverters, clock gates)"),
    ("sequential", "Sequential"),
    ("combinational", "Combinational"),
    ("macro", "Macros (Liberty power)"),
]


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise Failure(f"{where}: '{text}' is not a finite power")
    return value


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    return path


# SIGN-OFF POWER FILES
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header {header}, expected {HEADER}")
        for number_, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number_}"
            if len(fields) != len(HEADER):
                raise Failure(f"{where}: unparsed row ({len(fields)} fields): {line.strip()[:80]}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise Failure(f"{where}: unparsed row (no instance or cell)")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{where}: total {total} is not internal + switching + leakage")
            if name in rows:
                raise Failure(f"{where}: instance {name} listed twice")
            rows[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                          "total": total}
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_groups(path, instances):
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    finished = False
    with open(path) as handle:
        for number_, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or line.startswith("[WARNING") or line.startswith("[INFO"):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups:
                if fields[2] not in instances:
                    raise Failure(f"{path}:{number_}: {fields[2]} is not in the instance list")
                groups[fields[1]].add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                clocks.append({"source": fields[1], "period_s": float(fields[2]), "registers": int(fields[3])})
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise Failure(f"{path}:{number_}: unparsed line: {line.strip()[:80]}")
    if not finished:
        raise Failure(f"{path}: the grouping script did not finish")
    return groups, clocks


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Failure(f"{path}: not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Failure(f"{path}: the report has no power check")
    figures = {}
    for name, figure in power.get("figures", {}).items():
        if isinstance(figure, dict) and isinstance(figure.get("value"), (int, float)):
            figures[name] = float(figure["value"])
    if "power_mw" not in figures:
        raise Failure(f"{path}: the power check has no power_mw figure")
    return {"name": report.get("name"), "top": report.get("top"), "verdict": report.get("verdict"),
            "status": power.get("status"), "figures": figures, "notes": power.get("notes", []),
            "items": power.get("items", [])}


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The file ends with the loop that applies the table
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{number_}: unparsed line: {line[:80]}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (number(match.group(2), f"{path}:{number_}"), number(match.group(3), f"{path}:{number_}"))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# LIBERTY
# Just enough of the format for a macro's pin directions, clock and data pin energies and leakage.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = args
                position = end + 1
            continue
        raise Failure(f"{path}: unexpected '{token}' in Liberty")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def unit_scale(text, units):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2) not in units:
        raise ValueError(text)
    return float(match.group(1)) * units[match.group(2)]


def macro_views(paths):
    views = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            try:
                capacitance = library.attributes.get("capacitive_load_unit", ["1", "pf"])
                farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
                volts = unit_scale(library.attributes.get("voltage_unit", "1V"), {"V": 1.0, "mV": 1e-3})
                leakage_unit = unit_scale(library.attributes.get("leakage_power_unit", "1nW"),
                                          {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12})
            except (ValueError, KeyError, IndexError) as error:
                raise Failure(f"{path}: units not understood: {error}")
            # The timer takes internal-power tables in capacitance times voltage squared
            joules = farads * volts * volts
            for cell in library.find("cell"):
                pins = {}
                for pin in cell.find("pin") + cell.find("bus"):
                    # Energy per transition of each table group, the mean of its rise and fall tables
                    energies = []
                    for power in pin.find("internal_power"):
                        low = high = 0.0
                        for edge in ("rise_power", "fall_power"):
                            values = [float(value) for table in power.find(edge)
                                      for item in table.attributes.get("values", [])
                                      for value in item.split(",") if value.strip()]
                            if values:
                                low += min(values) * joules / 2
                                high += max(values) * joules / 2
                        energies.append(("when" in power.attributes, low, high))
                    pins[pin.args[0]] = {"direction": pin.attributes.get("direction", ""), "energies": energies,
                                         "bus": pin.kind == "bus", "clock": pin.attributes.get("clock") == "true"}
                leakage = float(cell.attributes.get("cell_leakage_power", 0.0)) * leakage_unit
                views[cell.args[0]] = {"pins": pins, "leakage_w": leakage, "path": path}
    return views


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:#=]")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        found = False
        while self.position < len(self.tokens):
            if self.take() != "module":
                continue
            name = self.name(self.take())
            if name == top:
                self.read_module()
                found = True
                break
        if not found:
            raise Failure(f"{path}: no module {top}")

    def take(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        got = self.take()
        if got != token:
            raise Failure(f"{self.path}: '{token}' expected, found '{got}' (token {self.position})")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self):
        tokens = []
        while True:
            token = self.take()
            if token == ";":
                return tokens
            tokens.append(token)

    def read_module(self):
        self.statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                self.declare(token, self.statement())
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.statement()
            elif token == "assign":
                raise Failure(f"{self.path}: assign statements are not read (token {self.position})")
            else:
                self.instance(token)

    def declare(self, direction, tokens):
        bits = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            names = [self.name(token)] if bits is None else [f"{self.name(token)}[{bit}]" for bit in bits]
            (self.inputs if direction == "input" else self.outputs).extend(names)

    def net(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.net())
                token = self.take()
                if token == "}":
                    return nets
                if token != ",":
                    raise Failure(f"{self.path}: ',' expected in a concatenation, found '{token}'")
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            return []
        name = self.name(token)
        if self.tokens[self.position] == "[":
            self.take()
            name += f"[{self.take()}]"
            self.expect("]")
        return [name]

    def instance(self, cell):
        name = self.take()
        if name == "#":
            raise Failure(f"{self.path}: parameterized instance of {cell} is not read")
        name = self.name(name)
        self.expect("(")
        pins = []
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise Failure(f"{self.path}: instance {name}: '.' expected, found '{token}'")
            pin = self.name(self.take())
            self.expect("(")
            nets = self.net()
            self.expect(")")
            pins.append((pin, nets))
        self.expect(";")
        if name in self.cells:
            raise Failure(f"{self.path}: instance {name} declared twice")
        self.cells[name] = cell
        self.pins[name] = pins


PORT = "\0port"


def connect(netlist, views):
    """Drivers and loads of each net, with the pin directions of the cells and macros."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    unknown = defaultdict(list)
    for port in netlist.inputs:
        drivers[port].append(PORT)
    for port in netlist.outputs:
        loads[port].append(PORT)
    for name, pins in netlist.pins.items():
        cell = netlist.cells[name]
        standard = STANDARD_CELL.search(cell) is not None
        view = views.get(cell, {}).get("pins", {})
        for pin, nets in pins:
            if standard:
                direction = "output" if pin in CELL_OUTPUTS else "input"
            else:
                direction = view.get(pin, {}).get("direction", "")
            for net in nets:
                if direction == "output":
                    drivers[net].append(name)
                elif direction == "input":
                    loads[net].append(name)
                else:
                    unknown[net].append(name)
    # A macro pin of unknown direction drives a net that nothing else drives
    for net, names in unknown.items():
        if not drivers[net] and len(names) == 1:
            drivers[net].append(names[0])
        else:
            loads[net].extend(names)
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, sources in drivers.items():
        for source in sources:
            fanout[source].extend(loads.get(net, []))
        for load in loads.get(net, []):
            fanin[load].extend(sources)
    return fanout, fanin


def trace(start, edges, transparent, stop_value):
    """Units reached from start through transparent cells, by depth-first search with memory."""
    memory = {}
    for root in start:
        if root in memory:
            continue
        stack = [(root, iter(edges.get(root, ())))]
        memory[root] = None
        accumulated = {root: set()}
        while stack:
            node, successors = stack[-1]
            advanced = False
            for successor in successors:
                if successor == PORT or not transparent(successor):
                    accumulated[node] |= stop_value(successor)
                    continue
                if successor in memory:
                    if memory[successor] is not None:
                        accumulated[node] |= memory[successor]
                    continue
                memory[successor] = None
                accumulated[successor] = set()
                stack.append((successor, iter(edges.get(successor, ()))))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            memory[node] = frozenset(accumulated.pop(node))
            if stack:
                accumulated[stack[-1][0]] |= memory[node]
    return {root: memory[root] for root in start}


# CLASSIFICATION
def classify(level, instances, groups):
    units = [(key, re.compile(pattern)) for key, _, pattern in LEVEL_UNITS[level]]
    kinds = {}
    for name, row in instances.items():
        cell = row["cell"]
        base = STANDARD_CELL.sub("", cell)
        if PHYSICAL.match(name) or PHYSICAL_CELL.match(cell):
            kinds[name] = "physical"
        elif name in groups["clock"] and BUFFER_CELL.match(base):
            kinds[name] = "clock_tree"
        elif SPARE.match(name):
            kinds[name] = "spares"
        elif SCAN.match(name):
            kinds[name] = "scan"
        elif REPAIR.match(name) and BUFFER_CELL.match(base):
            kinds[name] = "repair"
        else:
            kinds[name] = next((key for key, pattern in units if pattern.match(name)), None)
    return kinds


def component(name, row, groups):
    cell = row["cell"]
    if not STANDARD_CELL.search(cell):
        return "macro"
    if name in groups["clock"] and CLOCK_TREE_CELL.match(STANDARD_CELL.sub("", cell)):
        return "clock_tree"
    if name in groups["sequential"]:
        return "sequential"
    return "combinational"


def assign(level, instances, groups, netlist, views):
    """Each instance's units with their shares, and how the synthesized cells were placed."""
    kinds = classify(level, instances, groups)
    partitions = PARTITION_CELLS[level]
    shares = {}
    rules = defaultdict(lambda: [0, 0.0])
    traced = [name for name, kind in kinds.items() if kind is None]
    repair = [name for name, kind in kinds.items() if kind == "repair"]
    bus_level = bool(partitions)

    if netlist is None:
        for name, kind in kinds.items():
            shares[name] = {kind or "unassigned": 1.0}
        for name in traced:
            rules["no netlist"][0] += 1
            rules["no netlist"][1] += instances[name]["total"]
        return shares, dict(rules), {}

    missing = [name for name, row in instances.items()
               if name not in netlist.cells and kinds[name] != "physical"]
    if missing:
        raise Failure(f"{netlist.path}: {len(missing)} instances of the power list are not in the netlist, "
                      f"first {missing[0]}")
    fanout, fanin = connect(netlist, views)

    def transparent(node):
        kind = kinds.get(node, "unknown")
        if kind is None:
            return node not in groups["sequential"]
        return kind in ("repair", "clock_tree") or (kind == "scan" and BUFFER_CELL.match(instances[node]["cell"]))

    def boundary(node, side):
        if node == PORT:
            return {f"|port-{side}"}
        cell = instances[node]["cell"] if node in instances else netlist.cells.get(node, "")
        if cell in partitions:
            return {f"|partition-{side}"}
        if not STANDARD_CELL.search(cell):
            return {f"|macro-{side}"}
        kind = kinds.get(node)
        if kind in (None, "spares", "scan", "physical", "unknown"):
            return set()
        return {kind}

    forward = trace(traced + repair, fanout, transparent, lambda node: boundary(node, "in"))
    backward = trace(traced + repair, fanin, transparent, lambda node: boundary(node, "out"))

    for name, kind in kinds.items():
        if kind is not None and kind != "repair":
            shares[name] = {kind: 1.0}
    served = {}
    for name in repair:
        reach = forward[name] | backward[name]
        on_bus = bus_level and bool(reach & {"|port-in", "|port-out", "|partition-in", "|partition-out"})
        shares[name] = {"buses" if on_bus else "repair": 1.0}
        units = sorted(unit for unit in forward[name] if not unit.startswith("|") and unit not in FLOW_KEYS)
        if not units:
            units = sorted(unit for unit in backward[name] if not unit.startswith("|") and unit not in FLOW_KEYS)
        served[name] = units or ["no unit (ports, lanes or macros only)"]
    for name in traced:
        reached = sorted(unit for unit in forward[name] if not unit.startswith("|") and unit not in FLOW_KEYS)
        rule = "registers it feeds"
        if not reached:
            reached = sorted(unit for unit in backward[name] if not unit.startswith("|") and unit not in FLOW_KEYS)
            rule = "registers that feed it"
        if not reached:
            reached = ["unassigned"]
            rule = "none reached"
        if len(reached) > 1:
            rule += ", shared"
        shares[name] = {unit: 1.0 / len(reached) for unit in reached}
        rules[rule][0] += 1
        rules[rule][1] += instances[name]["total"]
    return shares, dict(rules), served


FLOW_KEYS = {key for key, _ in FLOW_UNITS}


# TABLES
def mw(value):
    return value * 1e3


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def count(cells):
    """Cells shared between units count in part."""
    if cells is None:
        return "-"
    return f"{cells:,.0f}" if abs(cells - round(cells)) < 1e-9 else f"{cells:,.1f}"


def power_row(label, cells, figures, total):
    return [label, count(cells), f"{figures[0]:.3f}", f"{figures[1]:.3f}",
            f"{figures[2]:.3f}", f"{figures[3]:.3f}", f"{100 * figures[3] / total:.1f}" if total else "-"]


def pin_table(instances, activity, views):
    """Per macro cell, the Liberty energy of each pin times its activity, averaged over the instances."""
    tables = {}
    by_cell = defaultdict(list)
    for name, row in instances.items():
        if not STANDARD_CELL.search(row["cell"]) and row["total"] > 0:
            by_cell[row["cell"]].append(name)
    macro_pins = defaultdict(dict)
    wanted = {name for names in by_cell.values() for name in names}
    for key, value in activity.items():
        instance, _, pin = key.rpartition(".")
        if instance in wanted:
            macro_pins[instance][pin] = value
    for cell, names in sorted(by_cell.items()):
        view = views.get(cell)
        if view is None:
            raise Failure(f"no Liberty view of macro {cell} with power in the list")
        rows = []
        pin_sum = defaultdict(float)
        clock_sum = defaultdict(float)
        for pin, data in sorted(view["pins"].items()):
            if not data["energies"]:
                continue
            # Groups under a condition are taken as alternatives and averaged
            always = [entry for entry in data["energies"] if not entry[0]]
            conditional = [entry for entry in data["energies"] if entry[0]]
            energy_low = sum(entry[1] for entry in always)
            energy_high = sum(entry[2] for entry in always)
            if conditional:
                energy_low += sum(entry[1] for entry in conditional) / len(conditional)
                energy_high += sum(entry[2] for entry in conditional) / len(conditional)
            rates = []
            for name in names:
                pattern = re.compile(re.escape(pin) + (r"\[\d+\]$" if data["bus"] else "$"))
                bits = [value for key, value in macro_pins[name].items() if pattern.match(key)]
                if not bits:
                    raise Failure(f"no activity for {name}.{pin}")
                rate = sum(bit[0] for bit in bits)
                rates.append(rate)
                pin_sum[name] += rate * energy_low
                if data["clock"]:
                    clock_sum[name] += rate * energy_low
            rows.append({"pin": pin, "bits": len(bits), "transitions_per_s": sum(rates) / len(rates),
                         "transitions_min": min(rates), "transitions_max": max(rates),
                         "energy_pj": energy_low * 1e12, "energy_pj_max": energy_high * 1e12,
                         "conditional": bool(conditional),
                         "power_w": sum(rates) / len(rates) * energy_low})
        listed = sum(instances[name]["internal"] for name in names) / len(names)
        computed = sum(pin_sum.values()) / len(names)
        tables[cell] = {"instances": names, "pins": rows, "leakage_w": view["leakage_w"],
                        "liberty": os.path.abspath(view["path"]),
                        "internal_listed_w": listed, "internal_from_pins_w": computed,
                        "internal_from_clock_pins_w": sum(clock_sum.values()) / len(names),
                        "leakage_listed_w": sum(instances[name]["leakage"] for name in names) / len(names),
                        "total_listed_w": sum(instances[name]["total"] for name in names) / len(names)}
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_UNITS))
    parser.add_argument("--power-dir", required=True,
                        help="the sign-off run's folder (with power/, activity/ and report.json) or its power/")
    parser.add_argument("--netlist", help="the routed netlist that the run signed off, to place synthesized cells")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro instance")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power added to each instance of CELL, as the sign-off configuration states")
    parser.add_argument("--lane-mw", type=float, help="each lane's power from its own run")
    parser.add_argument("--lane-report", help="the lane run's report.json, for --lane-mw")
    parser.add_argument("--macro-max", action="append", default=[], metavar="CELL=MW",
                        help="bound on each instance of CELL in the per-instance list (Liberty power, no adder)")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent of the sign-off figure")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # Tables are written only when they reconcile
    for path in (args.rst, args.json):
        if os.path.exists(path):
            os.remove(path)
    try:
        result = breakdown(args)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    for kind in ("units", "components"):
        for row in result[kind]:
            print(f"{kind[:-1]} {row['label']}: {row['figures_mw'][3]:.4f} mW")
    print(f"{args.level}: tables {result['total_mw']:.3f} mW, sign-off {result['signoff_mw']:.3f} mW "
          f"({result['difference_pct']:+.3f} %)")
    if abs(result["difference_pct"]) > args.tolerance:
        print(f"FAIL {args.level}: the tables' total {result['total_mw']:.3f} mW differs from the sign-off's "
              f"power_mw {result['signoff_mw']:.3f} mW by {result['difference_pct']:+.3f} % "
              f"(at most {args.tolerance} %)")
        if result["macros_without_adder"]:
            print(f"FAIL {args.level}: no adder given for {', '.join(result['macros_without_adder'])}")
        return 1
    # BOUNDS
    # Each instance of a bounded macro, by the per-instance list alone. A bound on a cell with no instance fails.
    bound_failed = False
    for item in args.macro_max:
        cell, _, value = item.partition("=")
        try:
            bound = float(value)
        except ValueError:
            print(f"FAIL {args.level}: --macro-max {item}: no number")
            return 1
        listed = result["macro_instances_mw"].get(cell, {})
        if not listed:
            print(f"FAIL {args.level}: --macro-max {item}: no instance of {cell} in the per-instance list")
            return 1
        for name, figure in sorted(listed.items()):
            verdict = "within" if figure <= bound else "over"
            print(f"macro {name} ({cell}): {figure:.4f} mW, {verdict} {bound:.4f} mW")
            if figure > bound:
                print(f"FAIL {args.level}: {name} ({cell}) draws {figure:.4f} mW in the per-instance list, "
                      f"over its bound of {bound:.4f} mW")
                bound_failed = True
    if bound_failed:
        return 1
    with open(args.rst, "w") as handle:
        handle.write(result.pop("rst"))
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print(f"power breakdown of {args.level}: PASS")
    return 0


def breakdown(args):
    level = args.level
    power_dir = args.power_dir
    if os.path.isfile(os.path.join(power_dir, "instances.tsv")):
        run_dir = os.path.dirname(os.path.abspath(power_dir))
    else:
        run_dir = power_dir
        power_dir = os.path.join(run_dir, "power")
    files = {
        "instances": need(os.path.join(power_dir, "instances.tsv"), "instance power list"),
        "groups": need(os.path.join(power_dir, "clocks.log"), "register and clock grouping"),
        "activity": need(os.path.join(run_dir, "activity", "activity.tcl"), "activity file"),
        "report": need(os.path.join(run_dir, "report.json"), "sign-off report"),
    }
    if args.netlist:
        files["netlist"] = need(args.netlist, "netlist")

    # ADDERS
    adders = {}
    if args.limits:
        with open(need(args.limits, "limits file"), "rb") as handle:
            try:
                limits = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"{args.limits}: {error}")
        for cell, value in limits.get("power", {}).get("macro_mw", {}).items():
            adders[cell] = float(value)
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        adders[cell] = number(value, f"--macro-mw {item}")
    lane_mw = args.lane_mw
    if args.lane_report:
        lane_mw = read_report(need(args.lane_report, "lane report"))["figures"]["power_mw"]
    if lane_mw is not None:
        adders["svr_lane"] = lane_mw

    instances = read_instances(files["instances"])
    groups, clocks = read_groups(files["groups"], instances)
    report = read_report(files["report"])
    activity = read_activity(files["activity"])
    libraries = sorted(os.path.join(power_dir, name) for name in os.listdir(power_dir) if name.endswith(".lib"))
    views = macro_views(libraries)
    netlist = Netlist(files["netlist"], level) if args.netlist else None
    shares, rules, served = assign(level, instances, groups, netlist, views)

    # SUMS
    labels = dict((key, label) for key, label, _ in LEVEL_UNITS[level]) | dict(FLOW_UNITS)
    unit_sum = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    unit_cells = defaultdict(float)
    component_sum = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    component_cells = defaultdict(int)
    adder_count = defaultdict(int)
    for name, row in instances.items():
        figures = [row["internal"], row["switching"], row["leakage"], row["total"]]
        for unit, share in shares[name].items():
            unit_cells[unit] += share
            for index in range(4):
                unit_sum[unit][index] += share * figures[index]
        part = component(name, row, groups)
        component_cells[part] += 1
        for index in range(4):
            component_sum[part][index] += figures[index]
        if row["cell"] in adders:
            adder_count[row["cell"]] += 1
    # FLOW BUFFERS
    # Each repair buffer by its kind and by the unit whose registers it feeds (or, failing that, that feed it)
    buffer_kinds = defaultdict(lambda: [0, 0.0])
    buffer_units = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, units in served.items():
        row_key = next(iter(shares[name]))
        kind = REPAIR.match(name).group(1)
        buffer_kinds[(row_key, kind)][0] += 1
        buffer_kinds[(row_key, kind)][1] += instances[name]["total"]
        for unit in units:
            buffer_units[unit][0] += 1 / len(units)
            buffer_units[unit][1 if row_key == "buses" else 2] += instances[name]["total"] / len(units)

    macros_without_adder = sorted({row["cell"] for row in instances.values()
                                   if not STANDARD_CELL.search(row["cell"]) and row["cell"] not in adders})
    macro_instances = defaultdict(dict)
    for name, row in instances.items():
        if not STANDARD_CELL.search(row["cell"]) and row["cell"] != "svr_lane":
            macro_instances[row["cell"]][name] = mw(row["total"])
    listed_total = sum(row["total"] for row in instances.values())
    adder_total = sum(adders[cell] * 1e-3 * count for cell, count in adder_count.items())
    total = listed_total + adder_total
    signoff = report["figures"]["power_mw"] * 1e-3

    unit_rows = []
    order = [key for key, _, _ in LEVEL_UNITS[level]] + [key for key, _ in FLOW_UNITS]
    for key in order:
        if key not in unit_sum and key not in ("unassigned",):
            continue
        figures = unit_sum[key]
        cells = unit_cells[key]
        label = labels[key]
        if key == "lanes" and "svr_lane" in adders:
            label = "Lanes: listed at zero"
        unit_rows.append({"key": key, "label": label, "cells": cells, "figures_w": figures})
    for cell, count in sorted(adder_count.items()):
        value = adders[cell] * 1e-3 * count
        label = (f"Lanes: own run, {count} x {adders[cell]:.3f} mW" if cell == "svr_lane"
                 else f"{cell}: sign-off adder, {count} x {adders[cell]:.3f} mW")
        unit_rows.append({"key": f"adder:{cell}", "label": label, "cells": None, "figures_w": [0, 0, 0, value]})

    component_rows = []
    for key, label in COMPONENTS:
        component_rows.append({"key": key, "label": label, "cells": component_cells[key],
                               "figures_w": component_sum[key]})
    for cell, count in sorted(adder_count.items()):
        value = adders[cell] * 1e-3 * count
        label = (f"Lanes (own run, {count} x {adders[cell]:.3f} mW)" if cell == "svr_lane"
                 else f"Macro adder ({count} x {adders[cell]:.3f} mW, {cell})")
        component_rows.append({"key": f"adder:{cell}", "label": label, "cells": None, "figures_w": [0, 0, 0, value]})

    # RECONCILIATION
    sums = [sum(row[index] for row in component_sum.values()) for index in range(4)]
    partition_cells = PARTITION_CELLS[level]
    macro_liberty = component_sum["macro"][3]
    reconcile = [
        ("power_mw", total),
        ("internal_power_mw", sums[0]),
        ("switching_power_mw", sums[1]),
        ("leakage_power_mw", sums[2]),
        ("clock_power_mw", component_sum["clock_tree"][3]),
        ("sequential_power_mw", component_sum["sequential"][3]),
        ("combinational_power_mw", component_sum["combinational"][3]),
        ("macro_power_mw", macro_liberty + adder_total),
    ]
    reconciliation = []
    for figure, value in reconcile:
        theirs = report["figures"].get(figure)
        reconciliation.append({"figure": figure, "tables_mw": mw(value), "signoff_mw": theirs,
                               "difference_mw": None if theirs is None else mw(value) - theirs})

    pins = pin_table(instances, activity, views)
    clock_rates = {}
    for entry in clocks:
        rate = activity.get(entry["source"])
        clock_rates[entry["source"]] = {"period_ns": entry["period_s"] * 1e9, "registers": entry["registers"],
                                        "transitions_per_s": rate[0] if rate else None,
                                        "duty": rate[1] if rate else None}

    result = {
        "generator": "checks/power_breakdown.py",
        "level": level,
        "run": os.path.abspath(run_dir),
        "files": {key: os.path.abspath(path) for key, path in files.items()},
        "report": {key: report[key] for key in ("name", "top", "verdict", "status", "notes")},
        "adders_mw": adders,
        "macros_without_adder": macros_without_adder,
        "macro_instances_mw": macro_instances,
        "listed_total_mw": mw(listed_total),
        "adder_total_mw": mw(adder_total),
        "total_mw": mw(total),
        "signoff_mw": mw(signoff),
        "difference_pct": 100 * (total - signoff) / signoff if signoff else float("inf"),
        "units": [dict(row, figures_mw=[mw(value) for value in row.pop("figures_w")]) for row in unit_rows],
        "components": [dict(row, figures_mw=[mw(value) for value in row.pop("figures_w")]) for row in component_rows],
        "reconciliation": reconciliation,
        "assignment": {rule: {"cells": count, "total_mw": mw(value)} for rule, (count, value) in rules.items()},
        "flow_buffers_by_kind": [{"row": labels[row_key], "kind": kind, "cells": count, "total_mw": mw(value)}
                                 for (row_key, kind), (count, value) in sorted(buffer_kinds.items())],
        "flow_buffers_by_unit": [{"unit": labels.get(unit, unit), "cells": cells, "buses_mw": mw(buses),
                                  "repair_mw": mw(repair)}
                                 for unit, (cells, buses, repair) in sorted(buffer_units.items(),
                                                                           key=lambda item: -sum(item[1][1:]))],
        "macro_pins": pins,
        "clocks": clock_rates,
        "instances": len(instances),
    }
    result["rst"] = rst_text(result, partition_cells)
    return result


def rst_text(result, partition_cells):
    total = result["total_mw"]
    header = ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"]
    widths = [40, 10, 10, 10, 10, 10, 10]
    parts = [f".. Generated by checks/power_breakdown.py from {result['run']}"]

    rows = [power_row(row["label"], row["cells"], row["figures_mw"], total) for row in result["units"]]
    rows.append(["Total", f"{result['instances']:,}", "", "", "", f"{total:.3f}", "100.0"])
    parts.append(list_table(f"{result['level']}, power by unit (mW)", header, rows, widths))

    rows = [power_row(row["label"], row["cells"], row["figures_mw"], total) for row in result["components"]]
    rows.append(["Total", f"{result['instances']:,}", "", "", "", f"{total:.3f}", "100.0"])
    parts.append(list_table(f"{result['level']}, power by component (mW)", ["Component"] + header[1:], rows,
                            widths))

    rows = []
    for entry in result["reconciliation"]:
        theirs = entry["signoff_mw"]
        rows.append([f"``{entry['figure']}``", f"{entry['tables_mw']:.3f}",
                     "-" if theirs is None else f"{theirs:.3f}",
                     "-" if theirs is None else f"{entry['difference_mw']:+.3f}"])
    parts.append(list_table(f"{result['level']}, tables against the sign-off report (mW)",
                            ["Figure", "Tables", "Sign-off", "Difference"], rows))

    rows = [[rule, f"{entry['cells']:,}", f"{entry['total_mw']:.3f}"]
            for rule, entry in sorted(result["assignment"].items())]
    if rows:
        parts.append(list_table(f"{result['level']}, synthesized cells by assignment rule",
                                ["Rule", "Cells", "Total (mW)"], rows))

    if result["flow_buffers_by_kind"]:
        rows = [[entry["row"], f"``{entry['kind']}*``", f"{entry['cells']:,}", f"{entry['total_mw']:.3f}"]
                for entry in result["flow_buffers_by_kind"]]
        parts.append(list_table(f"{result['level']}, repair buffers by name", ["Row", "Name", "Cells",
                                                                              "Total (mW)"], rows))
        header = ["Unit", "Cells", "Repair buffers (mW)"]
        rows = [[entry["unit"], count(entry["cells"]), f"{entry['repair_mw']:.3f}"]
                for entry in result["flow_buffers_by_unit"]]
        if partition_cells:
            header.insert(2, "Buses and repeaters (mW)")
            for row, entry in zip(rows, result["flow_buffers_by_unit"]):
                row.insert(2, f"{entry['buses_mw']:.3f}")
        parts.append(list_table(f"{result['level']}, repair buffers by the unit whose registers they feed",
                                header, rows))

    for cell, table in result["macro_pins"].items():
        rows = []
        for pin in table["pins"]:
            rate = pin["transitions_per_s"]
            energy = f"{pin['energy_pj']:.3f}"
            if pin["energy_pj_max"] != pin["energy_pj"]:
                energy += f" to {pin['energy_pj_max']:.3f}"
            rows.append([f"``{pin['pin']}``" + (f" ({pin['bits']} bits)" if pin["bits"] > 1 else ""),
                         f"{rate:.6g}", f"{rate / 2 / 1e6:.2f}", energy, f"{pin['power_w'] * 1e3:.4f}"])
        rows.append(["Internal, from the clock pins", "", "", "", f"{table['internal_from_clock_pins_w'] * 1e3:.4f}"])
        rows.append(["Internal, from every pin", "", "", "", f"{table['internal_from_pins_w'] * 1e3:.4f}"])
        rows.append(["Internal, per-instance list", "", "", "", f"{table['internal_listed_w'] * 1e3:.4f}"])
        rows.append(["Leakage, Liberty", "", "", "", f"{table['leakage_w'] * 1e3:.4f}"])
        rows.append(["Leakage, per-instance list", "", "", "", f"{table['leakage_listed_w'] * 1e3:.4f}"])
        rows.append(["Total, per-instance list", "", "", "", f"{table['total_listed_w'] * 1e3:.4f}"])
        adder = result["adders_mw"].get(cell)
        if adder is not None:
            rows.append(["Sign-off adder", "", "", "", f"{adder:.4f}"])
            rows.append(["Counted by sign-off", "", "", "", f"{table['total_listed_w'] * 1e3 + adder:.4f}"])
        parts.append(list_table(f"{cell}, one instance, mean of {len(table['instances'])} (pins by Liberty energy "
                                f"and activity)", ["Pin", "Transitions/s", "Transitions/s / 2 (MHz)", "Energy (pJ)",
                                                   "Power (mW)"], rows))

    return "\n\n".join(parts) + "\n"


if __name__ == "__main__":
    sys.exit(main())
