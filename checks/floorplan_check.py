#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the lane or the top."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# TARGETS
LANE = {
    "utilization_pct": (58.0, 3.0),     # target and tolerance of cells over core
    "aspect": (1.5, 0.02),
    "signal_layer": "M6",
    "supply_layers": {"M6"},            # layers of the block's supply pins
    "sides": {"W": ["sc_"], "E": ["dec_"], "N": ["tap_", "lreg_", "clk_core", "core_clk_en", "half_clk_en",
                                               "core_rst_n", "half_rst_n"], "S": ["scan_"]},
    "chains": 1,
}
TOP = {
    "aspect": (1.4, 0.05),
    "channel_um": 12.0,
    "ring_um": 11.0,                    # least space between a lane and the die edge
    "signal_layer": "M7",
    "supply_layers": {"M8", "M9"},
    "sides": {"W": ["adc_", "clk_core", "core_rst_n"], "E": ["fec_"], "N": ["s_axi_", "axi_clk", "half_rst_n"],
              "S": ["scan_"]},
    "chains": 8,
    "lane": "svr_lane",
    "sram": "fakeregfile_64x64",
}
# Spare clusters: their kinds and masters, their share of the level's other logic cells in percent, the halo that
# keeps them off a macro row, how far a cell may stand from its cluster's centre, and how far a focus cluster may
# stand outside the box of its registers and from the nearest of them.
SPARE_KINDS = {"tie": "TIELOx1_ASAP7_75t_L", "inv": "INVx2_ASAP7_75t_L", "buf": "BUFx4_ASAP7_75t_L",
               "nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L", "aoi22": "AOI22x1_ASAP7_75t_L",
               "oai22": "OAI22x1_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_L", "mux2": "AO22x1_ASAP7_75t_L"}
# A level whose settings give SPARE_CLOCKS has a flop for each domain in each cluster, whose clock pin the spare
# flop check follows (checks/spare_flops.py).
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")
SPARE_TIE_NET = "spare_{:03d}_low"
SPARE_SHARE_PCT = (0.9, 1.5)
SPARE_HALO = 2.0
SPARE_RADIUS = 10.0
SPARE_MARGIN = 5.0
SPARE_REACH = 10.0
SPARE_FIXED_FROM = (3, 5)               # stage 3_5_place_dp
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Chain elements, by their master: chain input pin, output pin. Lockup latches are the only latches.
CHAIN = [(re.compile(r"^SDFH"), "SI", "QN"), (re.compile(r"^DLL"), "D", "Q"), (re.compile(r"^DHL"), "D", "Q"),
         (re.compile(r"^svr_lane$"), "scan_in", "scan_out")]


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.unit for value in die.groups())
        self.rows = []
        for x, y, count, step in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1"
                                            r"\s+STEP\s+(\d+)\s+\d+", text, re.M):
            self.rows.append((int(x) / self.unit, int(y) / self.unit, int(count) * int(step) / self.unit))
        self.components, self.statuses = {}, {}
        for body in self.statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            name = match.group(1).replace("\\", "")
            location = None
            if place:
                location = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit, place.group(4))
                self.statuses[name] = place.group(1)
            self.components[name] = (match.group(2), location)
        self.pins = {}
        for body in self.statements(text, "PINS"):
            name = re.match(r"-\s+(\S+)", body).group(1).replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\S+)", body)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", body)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            location = (int(place.group(1)) / self.unit, int(place.group(2)) / self.unit) if place else None
            self.pins[name] = (use.group(1) if use else "SIGNAL", layers, location)
        self.blockages = []
        for body in self.statements(text, "BLOCKAGES"):
            if "PLACEMENT" in body and "PARTIAL" not in body:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                    self.blockages.append(tuple(int(value) / self.unit for value in box))
        self.nets = {}
        for body in self.statements(text, "NETS"):
            name = re.match(r"-\s+(\S+)", body).group(1)
            self.nets[name] = [(owner.replace("\\", ""), pin) for owner, pin in
                               re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        self.supply_layers = set()
        for body in self.statements(text, "SPECIALNETS"):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", body))

    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_lefs(paths):
    """Sizes of the macros, and the direction and use of each pin."""
    sizes, pins = {}, {}
    for path in paths:
        macro, pin = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and len(words) >= 4 and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = ["INOUT", "SIGNAL"]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin][0] = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE":
                pins[macro][pin][1] = words[1]
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return sizes, pins


def flow_settings(config):
    settings = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(config).read_text(), re.M):
        settings[name] = value
    return settings


class Report:
    def __init__(self):
        self.counts = {"PASS": 0, "FAIL": 0, "OPEN": 0}

    def item(self, verdict, name, detail):
        self.counts[verdict] += 1
        print(f"{verdict} {name}: {detail}")


def box_of(design, sizes, name):
    master, location = design.components[name]
    width, height = sizes[master]
    if ORIENT.get(location[2], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def side_of(design, location):
    x0, y0, x1, y1 = design.die
    gaps = {"W": location[0] - x0, "E": x1 - location[0], "S": location[1] - y0, "N": y1 - location[1]}
    return min(gaps, key=gaps.get)


def check_common(design, sizes, settings, targets, report):
    # EVERY CELL PLACED
    unplaced = [name for name, (_, location) in design.components.items() if location is None]
    missing = sorted({master for master, _ in design.components.values() if master not in sizes})
    if missing:
        report.item("FAIL", "cell_sizes", f"no LEF size for {', '.join(missing[:5])}")
    report.item("FAIL" if unplaced else "PASS", "placed", f"{len(unplaced)} of {len(design.components)} "
                "components unplaced" + (f", first {unplaced[0]}" if unplaced else ""))

    # ASPECT
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    target, tolerance = targets["aspect"]
    report.item("PASS" if abs(aspect - target) <= tolerance else "FAIL", "aspect",
                f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1 against {target}:1 +- {tolerance}")

    # PIN SIDES
    wrong, sideless = [], []
    for name, (use, layers, location) in sorted(design.pins.items()):
        if use in ("POWER", "GROUND") or location is None:
            continue
        base = name.split("[")[0]
        expected = [side for side, prefixes in targets["sides"].items() if any(base.startswith(p) for p in prefixes)]
        if not expected:
            sideless.append(name)
        elif side_of(design, location) not in expected:
            wrong.append(f"{name} on {side_of(design, location)} (wants {expected[0]})")
    report.item("FAIL" if wrong or sideless else "PASS", "pin_sides",
                f"{len(wrong)} pins on the wrong side, {len(sideless)} without a rule"
                + (f": {'; '.join((wrong + sideless)[:5])}" if wrong or sideless else ""))

    # ROUTING LAYERS
    limit = LAYERS.index(targets["signal_layer"])
    configured = settings.get("MAX_ROUTING_LAYER", "")
    high = sorted({layer for use, layers, _ in design.pins.values() if use not in ("POWER", "GROUND")
                   for layer in layers if LAYERS.index(layer) > limit})
    report.item("PASS" if configured == targets["signal_layer"] and not high else "FAIL", "routing_layers",
                f"MAX_ROUTING_LAYER {configured or 'unset'} (target {targets['signal_layer']}), "
                f"signal pins above it: {', '.join(high) or 'none'}")
    report.item("PASS" if targets["supply_layers"] <= design.supply_layers else "FAIL", "supply_layers",
                f"supply wiring on {', '.join(sorted(design.supply_layers)) or 'nothing'}, "
                f"needs {', '.join(sorted(targets['supply_layers']))}")


def utilization(design, sizes):
    core = sum(length * 0.27 for _, _, length in design.rows)
    cells = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values() if master in sizes)
    return (100 * cells / core if core else 0.0), core


def check_lane(design, sizes, report, floorplan):
    # UTILIZATION
    # The outline is sized at the floorplan, with scan flops and taps; placement adds port and repair buffers,
    # which are reported beside it.
    target, tolerance = LANE["utilization_pct"]
    sized, core = utilization(floorplan or design, sizes)
    placed, _ = utilization(design, sizes)
    report.item("PASS" if core and abs(sized - target) <= tolerance else "FAIL", "utilization",
                f"{sized:.1f}% of {core:.0f} um2 of rows at the {'floorplan' if floorplan else 'placed stage'}, "
                f"target {target}% +- {tolerance} ({placed:.1f}% placed)")
    blocks = [name for name, (master, _) in design.components.items() if master in sizes and not
              re.search(r"_ASAP7_", master)]
    report.item("FAIL" if blocks else "PASS", "logic_only", f"{len(blocks)} macros in the lane")


def check_top(design, sizes, report):
    lanes = sorted((name for name, (master, _) in design.components.items() if master == TOP["lane"]),
                   key=lambda name: (-design.components[name][1][1], design.components[name][1][0]))
    srams = sorted((name for name, (master, _) in design.components.items() if master == TOP["sram"]),
                   key=lambda name: design.components[name][1][0])
    report.item("PASS" if len(lanes) == 8 and len(srams) == 8 else "FAIL", "macros",
                f"{len(lanes)} lanes and {len(srams)} tap banks")
    if len(lanes) != 8:
        return
    boxes = {name: box_of(design, sizes, name) for name in lanes}

    # LANE ORIENTATION
    turned = [name for name in lanes if ORIENT.get(design.components[name][1][2]) != "R0"]
    report.item("FAIL" if turned else "PASS", "lane_orientation", f"{len(turned)} lanes not in R0"
                + (f": {', '.join(turned)}" if turned else ""))

    # CHANNELS AND RING
    # Lanes are grouped into rows by their y, and each neighbour pair in a row or between rows must stay within
    # the channel width.
    rows = []
    for name in lanes:
        box = boxes[name]
        for row in rows:
            if abs(boxes[row[0]][1] - box[1]) < 1.0:
                row.append(name)
                break
        else:
            rows.append([name])
    rows.sort(key=lambda row: boxes[row[0]][1])
    for row in rows:
        row.sort(key=lambda name: boxes[name][0])
    middle = rows[1] if len(rows) == 3 and len(rows[1]) == 2 else None
    widest = []
    for row in rows:
        if row is middle:
            continue
        for left, right in zip(row, row[1:]):
            widest.append((boxes[right][0] - boxes[left][2], f"{left}-{right}"))
    for lower, upper in zip(rows, rows[1:]):
        widest.append((boxes[upper[0]][1] - boxes[lower[0]][3], f"row {lower[0]}-row {upper[0]}"))
    if middle and srams:
        hub_west = min(box_of(design, sizes, name)[0] for name in srams)
        hub_east = max(box_of(design, sizes, name)[2] for name in srams)
        widest.append((hub_west - boxes[middle[0]][2], f"{middle[0]}-hub"))
        widest.append((boxes[middle[1]][0] - hub_east, f"hub-{middle[1]}"))
    gap, where = max(widest)
    report.item("PASS" if gap <= TOP["channel_um"] + 0.5 and len(rows) == 3 else "FAIL", "channels",
                f"{len(rows)} rows of lanes, widest channel {gap:.2f} um ({where}), at most {TOP['channel_um']} um "
                "(the hub side by its tap banks, within half a micron)")
    x0, y0, x1, y1 = design.die
    ring = min(min(box[0] - x0, box[1] - y0, x1 - box[2], y1 - box[3]) for box in boxes.values())
    report.item("PASS" if ring >= TOP["ring_um"] else "FAIL", "ring",
                f"least space between a lane and the die edge {ring:.2f} um, at least {TOP['ring_um']} um")

    # TAP BANKS
    # One row along the hub's north side; pairs of MY then R0, so that both pin edges face the strip between.
    ys = {round(design.components[name][1][1], 3) for name in srams}
    orients = [ORIENT.get(design.components[name][1][2]) for name in srams]
    paired = orients == ["MY", "R0"] * (len(srams) // 2)
    strips = [box_of(design, sizes, srams[k + 1])[0] - box_of(design, sizes, srams[k])[2]
              for k in range(0, len(srams) - 1, 2)]
    north = middle and all(box_of(design, sizes, name)[3] <= boxes[middle[0]][3] + 0.5 and
                           box_of(design, sizes, name)[3] >= boxes[middle[0]][3] - 2.0 for name in srams)
    good = len(ys) == 1 and paired and all(strip > 1.0 for strip in strips) and north
    report.item("PASS" if good else "FAIL", "tap_banks",
                f"{len(ys)} row(s), orientations {' '.join(str(o) for o in orients)}, strips "
                f"{', '.join(f'{strip:.1f}' for strip in strips)} um, along the hub's north edge: {bool(north)}")

    # KEEP-OUT WEST OF THE HUB
    # Clock buffers and repeaters may stand in the channel; logic may not.
    if middle and srams:
        west = hub_west - 3.0
        covered = [box for box in design.blockages if box[0] <= boxes[middle[0]][2] + 0.5 and box[2] >= west - 0.5]
        inside = [name for name, (master, location) in design.components.items()
                  if location and master in sizes and master not in (TOP["lane"], TOP["sram"])
                  and not PHYSICAL.match(master) and not REPEATER.match(master)
                  and location[0] + sizes[master][0] / 2 < west]
        report.item("PASS" if covered and not inside else "FAIL", "keep_out",
                    f"{len(covered)} placement blockages over the channel west of the hub, {len(inside)} logic cells "
                    f"west of x = {west:.1f} um" + (f", first {inside[0]}" if inside else ""))


def hub_slot(design, sizes):
    """The hub slot between the middle-row lanes and between the north and south rows, a channel off each."""
    lanes = [box_of(design, sizes, name) for name, (master, location) in design.components.items()
             if master == TOP["lane"] and location]
    rows = {}
    for box in lanes:
        rows.setdefault(round(box[1]), []).append(box)
    if len(lanes) != 8 or len(rows) != 3:
        return None
    south, middle, north = (rows[y] for y in sorted(rows))
    if len(middle) != 2:
        return None
    west, east = sorted(middle)
    channel = TOP["channel_um"]
    return (west[2] + channel, max(box[3] for box in south) + channel, east[0] - channel,
            min(box[1] for box in north) - channel)


def spare_region(box, macros):
    # A macro row along the region's north or south edge is cut off with its halo, as the spare script does.
    x0, y0, x1, y1 = box
    middle = (y0 + y1) / 2
    for mx0, my0, mx1, my1 in macros:
        if mx1 <= x0 or mx0 >= x1 or my1 <= y0 or my0 >= y1:
            continue
        if my0 > middle:
            y1 = min(y1, my0 - SPARE_HALO)
        else:
            y0 = max(y0, my1 + SPARE_HALO)
    return x0, y0, x1, y1


def check_spares(design, sizes, pins, settings, level, stage, report):
    words = settings.get("SPARE_CLOCKS", "").split()
    kinds = dict(SPARE_KINDS, **{f"flop_{domain}": SPARE_FLOP for domain in words[::2]})
    spares, strays = {}, []
    for name, (master, location) in design.components.items():
        match = SPARE_NAME.match(name)
        if match and match.group(2) in kinds:
            spares.setdefault(int(match.group(1)), {})[match.group(2)] = name
        elif name.startswith("spare_"):
            strays.append(name)
    cells = [name for cluster in spares.values() for name in cluster.values()]
    macros = {name for name, (master, _) in design.components.items() if master in sizes
              and not re.search(r"_ASAP7_", master)}
    boxes = {name: box_of(design, sizes, name) for name in cells
             if design.components[name][1] and design.components[name][0] in sizes}

    def centre(number):
        placed = [boxes[name] for name in spares[number].values() if name in boxes]
        return (sum(box[0] + box[2] for box in placed) / (2 * len(placed)),
                sum(box[1] + box[3] for box in placed) / (2 * len(placed))) if placed else None

    # COUNT
    try:
        columns, rows = (int(word) for word in settings["SPARE_GRID"].split())
        words = settings["SPARE_FOCUS"].split()
        focus = [(pattern, int(count)) for pattern, count in zip(words[::2], words[1::2])]
        if len(words) % 2:
            raise ValueError(settings["SPARE_FOCUS"])
        cover = settings.get("SPARE_COVER", "").split()
    except (KeyError, ValueError) as error:
        report.item("FAIL", "spare_count", f"the flow settings give no SPARE_GRID and SPARE_FOCUS ({error})")
        return
    wanted = columns * rows + sum(count for _, count in focus)
    # Clusters that cover the registers of SPARE_COVER follow the placement, so their count is not set.
    if cover:
        wanted = max(wanted, len(spares))
    logic = [name for name, (master, location) in design.components.items() if location and name not in macros
             and not PHYSICAL.match(master) and name not in cells and name not in strays]
    share = 100 * len(cells) / len(logic) if logic else 0.0
    area = sum(sizes[design.components[name][0]][0] * sizes[design.components[name][0]][1] for name in boxes)
    low, high = SPARE_SHARE_PCT
    good = len(spares) == wanted and sorted(spares) == list(range(wanted)) and low <= share <= high
    report.item("PASS" if good else "FAIL", "spare_count",
                f"{len(spares)} clusters, {len(cells)} cells, {area:.1f} um2; the settings ask {columns} x {rows} "
                f"+ {' + '.join(str(count) for _, count in focus) or '0'}{' + cover' if cover else ''} = {wanted} "
                f"clusters of {len(kinds)} ({wanted * len(kinds)} cells); {share:.2f}% of {len(logic)} other placed logic cells, "
                f"{low}% to {high}%" + ("" if sorted(spares) == list(range(len(spares))) else
                                        f"; numbers {', '.join(f'{n:03d}' for n in sorted(spares)[:8])} ..."))
    if not spares:
        for item in ("spare_clusters", "spare_ties", "spare_spread", "spare_place", "spare_focus", "spare_status"):
            report.item("FAIL", item, "no spare cells in the layout")
        return

    # CLUSTERS COMPLETE
    wrong, faulty = [], set()
    for number in range(max(wanted, max(spares) + 1)):
        lacking = sorted(set(kinds) - set(spares.get(number, {})))
        if lacking:
            wrong.append(f"spare_{number:03d} lacks {', '.join(lacking)}")
            faulty.add(number)
    for number, cluster in sorted(spares.items()):
        for kind, name in sorted(cluster.items()):
            if design.components[name][0] != kinds[kind]:
                wrong.append(f"{name} is {design.components[name][0]}, wants {kinds[kind]}")
                faulty.add(number)
    wrong += [f"{name} is no spare kind" for name in sorted(strays)]
    widest = 0.0
    for number, cluster in sorted(spares.items()):
        point = centre(number)
        for name in cluster.values():
            if point and name in boxes:
                box = boxes[name]
                distance = math.hypot((box[0] + box[2]) / 2 - point[0], (box[1] + box[3]) / 2 - point[1])
                widest = max(widest, distance)
                if distance > SPARE_RADIUS:
                    wrong.append(f"{name} stands {distance:.1f} um from its cluster's centre")
                    faulty.add(number)
    report.item("FAIL" if wrong else "PASS", "spare_clusters",
                f"{len(set(spares) - faulty)} of {len(spares)} clusters complete with the right masters and "
                f"together, each cell at most {widest:.1f} um from its cluster's centre (at most {SPARE_RADIUS:g})"
                + (f"; {len(wrong)} faults: {'; '.join(wrong[:5])}" if wrong else ""))

    # TIES AND OPEN OUTPUTS
    # Every input of a spare gate, and every data input of a spare flop, hangs on its cluster's tie net, which the
    # tie cell drives and which reaches nothing else. Outputs reach no pin.
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    faults = []
    for number, cluster in sorted(spares.items()):
        tie_net = SPARE_TIE_NET.format(number)
        expected = set()
        for kind, name in sorted(cluster.items()):
            master = design.components[name][0]
            if master not in pins:
                faults.append(f"no LEF pins for {master}")
                continue
            for pin, (direction, use) in sorted(pins[master].items()):
                if use in ("POWER", "GROUND") or (kind.startswith("flop_") and use == "CLOCK"):
                    continue
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    expected.add((name, pin))
                    if net != tie_net:
                        faults.append(f"{name} {pin} on {net or 'no net'}, not {tie_net}")
                elif direction == "OUTPUT" and kind != "tie" and net and len(design.nets[net]) > 1:
                    faults.append(f"{name} {pin} drives {len(design.nets[net]) - 1} pins on {net}")
        tie = cluster.get("tie")
        connections = set(design.nets.get(tie_net, []))
        if tie and (tie, "L") not in connections:
            faults.append(f"{tie_net} is not driven by {tie} L")
        extra = sorted(connections - expected - {(tie, "L")})
        if extra:
            faults.append(f"{tie_net} also reaches {' '.join(extra[0])}" + (f" and {len(extra) - 1} more pins"
                                                                              if len(extra) > 1 else ""))
    # The same fault in many clusters is named once, with its count.
    kinds = {}
    for fault in faults:
        kinds.setdefault(re.sub(r"spare_\d{3}", "spare_NNN", fault), []).append(fault)
    named = [f"{kind} in {len(each)} clusters, first {each[0].split()[0]}" if len(each) > 1 else each[0]
             for kind, each in kinds.items()]
    report.item("FAIL" if faults else "PASS", "spare_ties",
                f"{len(faults)} faults in {len(spares)} clusters: inputs on their cluster's tie net, driven by its "
                f"tie cell, outputs open" + (f"; {'; '.join(named[:5])}" if faults else ""))

    # REGION
    # The lane takes spares over its core, the top in its hub slot, which the placed lanes define.
    macro_boxes = [box_of(design, sizes, name) for name in macros if design.components[name][1]]
    if level == "lane":
        core = (min(x for x, _, _ in design.rows), min(y for _, y, _ in design.rows),
                max(x + length for x, _, length in design.rows), max(y for _, y, _ in design.rows) + 0.27) \
            if design.rows else None
        slot, where = core, "the core"
    else:
        slot, where = hub_slot(design, sizes), "the hub slot"
    if slot is None:
        for item in ("spare_spread", "spare_place"):
            report.item("FAIL", item, f"cannot find {where} in the layout")
    else:
        # SPREAD
        # One cluster or more in each cell of the settings' grid, by the centre of the cluster's cells.
        x0, y0, x1, y1 = spare_region(slot, macro_boxes)
        width, height = (x1 - x0) / columns, (y1 - y0) / rows
        held = {}
        for number in spares:
            point = centre(number)
            if point is None:
                continue
            column, row = int((point[0] - x0) // width), int((point[1] - y0) // height)
            if 0 <= column < columns and 0 <= row < rows:
                held.setdefault((column, row), []).append(number)
        empty = [f"column {column} row {row} ({x0 + column * width:.1f} {y0 + row * height:.1f} um)"
                 for row in range(rows) for column in range(columns) if (column, row) not in held]
        report.item("FAIL" if empty else "PASS", "spare_spread",
                    f"{columns * rows - len(empty)} of {columns * rows} cells of a {columns} x {rows} grid over "
                    f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um hold a cluster, at most "
                    f"{max(map(len, held.values()), default=0)} in one" + (f"; empty: {'; '.join(empty[:4])}"
                                                                           if empty else ""))

        # PLACE
        # Every spare within its region, within half a micron for the top's snapped slots, and none over a
        # macro; in the top that keeps them out of the channels, off the lanes and out of the tap-bank row.
        # Clusters that cover registers (SPARE_COVER) stand among them and need only keep off the macros.
        slack = 0.0 if level == "lane" else 0.5
        first_cover = columns * rows + sum(count for _, count in focus) if cover else None
        outside = [name for name, box in sorted(boxes.items()) if box[0] < x0 - slack or box[1] < y0 - slack
                   or box[2] > x1 + slack or box[3] > y1 + slack
                   if first_cover is None or int(SPARE_NAME.match(name).group(1)) < first_cover]
        covered = [name for name, box in sorted(boxes.items()) if any(
            box[0] < mx1 and box[2] > mx0 and box[1] < my1 and box[3] > my0 for mx0, my0, mx1, my1 in macro_boxes)]
        unplaced = sum(1 for name in cells if not design.components[name][1])
        first = ", ".join(f"{name} at {boxes[name][0]:.2f} {boxes[name][1]:.2f}" for name in (outside + covered)[:3])
        report.item("FAIL" if outside or covered or unplaced else "PASS", "spare_place",
                    f"{len(outside)} spare cells outside {where} below any macro row ({x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um), "
                    f"{len(covered)} over a lane or macro, {unplaced} unplaced" + (f"; {first}" if first else ""))

    # FOCUS
    # The clusters after the grid belong to the focus patterns in the order of the settings. Each stands within
    # the box of its pattern's registers, widened by a few microns, and near one of those registers. Registers
    # outside the region count at the nearest point of the region, since no spare may follow them there.
    region = spare_region(slot, macro_boxes) if slot is not None else None
    lines, short = [], False
    number = columns * rows
    for pattern, count in focus:
        registers = [box_of(design, sizes, name) for name, (master, location) in design.components.items()
                     if location and REGISTER.match(master) and not SPARE_NAME.match(name)
                     and fnmatch.fnmatchcase(name, pattern)]
        if region is not None:
            registers = [(min(max(box[0], region[0]), region[2]), min(max(box[1], region[1]), region[3]),
                          min(max(box[2], region[0]), region[2]), min(max(box[3], region[1]), region[3]))
                         for box in registers]
        own = range(number, number + count)
        number += count
        if not registers:
            lines.append(f"{pattern} matches no register")
            short = True
            continue
        bx0, by0 = min(box[0] for box in registers), min(box[1] for box in registers)
        bx1, by1 = max(box[2] for box in registers), max(box[3] for box in registers)
        near, far, reach = [], [], 0.0
        for n in own:
            point = centre(n) if n in spares else None
            if point is None:
                far.append(f"spare_{n:03d} missing")
                continue
            distance = min(math.hypot(point[0] - (box[0] + box[2]) / 2, point[1] - (box[1] + box[3]) / 2)
                           for box in registers)
            reach = max(reach, distance)
            inside = (bx0 - SPARE_MARGIN <= point[0] <= bx1 + SPARE_MARGIN and
                      by0 - SPARE_MARGIN <= point[1] <= by1 + SPARE_MARGIN)
            if inside and distance <= SPARE_REACH:
                near.append(n)
            else:
                far.append(f"spare_{n:03d} at {point[0]:.1f} {point[1]:.1f} um, {distance:.1f} um from the nearest")
        short |= len(near) < count
        lines.append(f"{pattern} {len(near)} of {count} clusters near its {len(registers)} registers "
                     f"({bx0:.1f} {by0:.1f} {bx1:.1f} {by1:.1f} um), nearest register at most {reach:.1f} um "
                     f"away" + (f", off: {'; '.join(far[:3])}" if far else ""))
    report.item("FAIL" if short else "PASS", "spare_focus",
                ("; ".join(lines) or "no focus pattern in the settings")
                + f" (within {SPARE_MARGIN:g} um of the box and {SPARE_REACH:g} um of a register)")

    # STATUS
    # Placed at global placement, fixed from detailed placement on.
    statuses = {}
    for name in cells:
        statuses.setdefault(design.statuses.get(name, "none"), []).append(name)
    step = re.match(r"^(\d+)_(\d+)?", stage)
    if not step:
        report.item("FAIL", "spare_status", f"cannot tell the stage from '{stage}'; give --stage")
    else:
        want = "FIXED" if (int(step.group(1)), int(step.group(2) or 0)) >= SPARE_FIXED_FROM else "PLACED"
        other = sorted(name for status, names in statuses.items() if status != want for name in names)
        report.item("FAIL" if other else "PASS", "spare_status",
                    f"{', '.join(f'{len(names)} {status}' for status, names in sorted(statuses.items()))}, "
                    f"{stage} wants {want}" + (f"; first {other[0]}" if other else ""))


def check_chains(design, targets, report, open_scan):
    # A spare flop would stand outside the chains, with every input tied low.
    flops = [name for name, (master, _) in design.components.items()
             if master.startswith("SDFH") and not SPARE_NAME.match(name)]
    if not flops:
        report.item("FAIL", "scan_flops", "no scan flop in the design")
        return
    pin_net = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    def source_of(net):
        # The cell output that drives the net, looking back through buffers and inverters.
        for _ in range(50):
            drivers = [(owner, pin) for owner, pin in design.nets.get(net, [])
                       if owner != "PIN" and pin in OUTPUTS]
            if not drivers:
                return None
            owner, pin = drivers[0]
            if not re.match(r"^(BUF|INV|HB)", design.components[owner][0]):
                return owner, pin
            net = pin_net.get((owner, "A"))
        return None

    looped = sum(1 for name in flops if source_of(pin_net.get((name, "SI"))) == (name, "QN"))
    ports = [pin for pin in design.pins if pin.startswith("scan_out")]
    reached = [pin for pin in ports if source_of(pin_net.get(("PIN", pin))) not in (None,)
               and not re.match(r"^TIE", design.components[source_of(pin_net.get(("PIN", pin)))[0]][0])]
    if looped >= 0.95 * len(flops) and not reached:
        verdict = "OPEN" if open_scan else "FAIL"
        report.item(verdict, "scan_chains", f"not yet stitched: {looped} of {len(flops)} scan flops take their own "
                    f"output as scan input, and no scan output is driven by a chain")
        return
    def next_link(net):
        # The nearest chain element on the net, looking ahead through buffers and inverters, which repair may have
        # put on the chain's wires; a scan output port ends the chain.
        frontier, visited = [net], set()
        for _ in range(50):
            ahead = []
            for current in frontier:
                if current is None or current in visited:
                    continue
                visited.add(current)
                for owner, pin in design.nets.get(current, []):
                    if owner == "PIN":
                        if pin.startswith("scan_out"):
                            return ("PIN", pin)
                        continue
                    master = design.components[owner][0]
                    for pattern, into, out in CHAIN:
                        if pattern.match(master) and pin == into and owner not in seen:
                            return (owner, out)
                for owner, pin in design.nets.get(current, []):
                    if owner != "PIN" and pin == "A" and re.match(r"^(BUF|INV|HB)", design.components[owner][0]):
                        ahead.append(pin_net.get((owner, "Y")))
            if not ahead:
                return None
            frontier = ahead
        return None

    chains, seen = [], set()
    for k in range(targets["chains"]):
        port = "scan_in" if targets["chains"] == 1 else f"scan_in[{k}]"
        net = pin_net.get(("PIN", port))
        length, ends = 0, None
        while net is not None and length <= len(design.components):
            link = next_link(net)
            if link is None:
                break
            if link[0] == "PIN":
                ends = link[1]
                break
            seen.add(link[0])
            length += 1
            net = pin_net.get(link)
        chains.append((port, length, ends))
    broken = [f"{port} ends after {length} cells" for port, length, end in chains if not end]
    missed = len(set(flops) - seen)
    report.item("FAIL" if broken or missed else "PASS", "scan_chains",
                f"{len(chains)} chains of {', '.join(str(length) for _, length, _ in chains)} cells, "
                f"{missed} scan flops in no chain" + (f"; {'; '.join(broken[:3])}" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--floorplan-def", help="the level's floorplan DEF, by which the lane's outline was sized")
    parser.add_argument("--stage", help="the flow stage of the DEF, such as 3_5_place_dp; by default its file name")
    parser.add_argument("--open-scan", action="store_true",
                        help="report unstitched chains as OPEN instead of FAIL, for a layout from before stitching")
    args = parser.parse_args()

    try:
        design = Def(args.def_path)
        floorplan = Def(args.floorplan_def) if args.floorplan_def else None
        sizes, pins = read_lefs(args.lef)
        settings = flow_settings(args.config)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1
    targets = LANE if args.level == "lane" else TOP
    report = Report()
    check_common(design, sizes, settings, targets, report)
    if args.level == "lane":
        check_lane(design, sizes, report, floorplan)
    else:
        check_top(design, sizes, report)
    check_spares(design, sizes, pins, settings, args.level, args.stage or Path(args.def_path).stem, report)
    check_chains(design, targets, report, args.open_scan)

    counts = report.counts
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['OPEN']} skipped")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
