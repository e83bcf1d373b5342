#!/usr/bin/env python3
"""Floorplan of the top level svr: a 3 x 3 grid of lane slots around the hub, inside a routing ring."""

import argparse
import hashlib
import math
import re
from pathlib import Path

RING = 12.0               # least routing ring around the grid
ASPECT = 1.4              # die width over height
CHANNEL = 12.0            # plain channel between slots
CORE_INSET = 1.08         # die edge to the first row, four rows
HUB_UTILIZATION = 0.70    # the hub's logic at most this full
PLAN_LANE = (95.0, 63.0)  # the plan's lane outline until a placed lane exists

SRAM_MASTER = "fakeregfile_64x64"
LANE_MASTER = "svr_lane"
SRAM_SIZE = (8.36, 28.0)
SRAM_HALO = 1.0           # rows are cut this far around each macro
PAIR_GAP = 0.48           # back-to-back SRAMs of neighbouring pairs

# Lane slots and tap-bank slots snap to a grid that holds both the sites (0.054 um) and the M5 tracks
# (0.048 um) in x, and the M4 tracks in y, so that the macros' pins stay on the top's tracks.
GRID_X = 0.432
GRID_Y = 0.048


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def lane_outline(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in corners.groups())
    return (x1 - x0) / units, (y1 - y0) / units


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def logic_area(netlist_path, sizes):
    """Standard-cell area of the netlist, macros left out."""
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    area = 0.0
    for line in Path(netlist_path).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) in sizes and match.group(1) not in (SRAM_MASTER, LANE_MASTER):
            width, height = sizes[match.group(1)]
            area += width * height
    return area


def reference_die(path):
    """The die of a footprint reference (checks/footprint.py): its 'units' and 'diearea 0,0 X,Y' lines."""
    units = die = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["units"] and len(words) == 2:
            units = int(words[1])
        elif words[:1] == ["diearea"] and len(words) == 3 and words[1] == "0,0":
            die = tuple(int(value) for value in words[2].split(","))
    if not units or not die:
        raise SystemExit(f"{path}: no units or diearea line")
    return die[0] / units, die[1] / units


def plan(lane_width, lane_height, cell_area, hub_width=None):
    sram_width, sram_height = SRAM_SIZE
    sram_keepout = 8 * (sram_width + 2 * SRAM_HALO) * (sram_height + SRAM_HALO)

    # HUB SIZE
    # The top's logic fills the centre slot and the channels on its north, south and east sides; the channel on
    # its west is kept for routing. The middle row widens when that area would pass the utilization target; the
    # top and bottom rows keep their channels and the ring at their ends takes the extra width.
    def free_area(width):
        return width * (lane_height + 2 * CHANNEL) + CHANNEL * lane_height - sram_keepout

    needed = cell_area / HUB_UTILIZATION
    if hub_width is None:
        hub_width = lane_width
        if needed > free_area(hub_width):
            hub_width = snap_up((needed + sram_keepout - CHANNEL * lane_height) / (lane_height + 2 * CHANNEL),
                                GRID_X)
    elif needed > free_area(hub_width):
        raise SystemExit(f"hub logic {cell_area:.0f} um2 does not fit a hub {hub_width:.3f} um wide "
                         f"at {100 * HUB_UTILIZATION:.0f}%")
    widening = hub_width - lane_width

    # LANE SLOTS
    # Lanes fill the outer slots row by row from the north-west corner, all in R0.
    columns = [snap_down(RING, GRID_X)]
    for _ in range(2):
        columns.append(snap_down(columns[-1] + lane_width + CHANNEL, GRID_X))
    hub_x = columns[1]
    east_x = snap_down(hub_x + hub_width + CHANNEL, GRID_X)
    shift = snap_down(widening / 2, GRID_X)
    outer_x = [x + shift for x in columns]
    die_width = snap_up(max(outer_x[2], east_x) + lane_width + RING, GRID_X)

    # OUTLINE
    # The die is held to the specification's aspect ratio. Channels between lanes stay at their width, so a wide
    # die takes its extra height in the north and south ring, split equally.
    grid_height = 3 * lane_height + 2 * CHANNEL
    ring_height = max(RING, (die_width / ASPECT - grid_height) / 2)
    rows_y = [snap_down(ring_height, GRID_Y)]
    for _ in range(2):
        rows_y.append(snap_down(rows_y[-1] + lane_height + CHANNEL, GRID_Y))
    die_height = snap_up(rows_y[2] + lane_height + rows_y[0], GRID_Y)
    hub = (hub_x, rows_y[1], hub_x + hub_width, rows_y[1] + lane_height)
    slots = [(x, rows_y[2]) for x in outer_x] + [(columns[0], rows_y[1]), (east_x, rows_y[1])]
    slots += [(x, rows_y[0]) for x in outer_x]
    lanes = [(x, y, "R0") for x, y in slots]

    # TAP BANKS
    # Four pairs along the hub's north edge. In each pair the left macro is mirrored (MY), so both pin edges
    # face the strip of logic between them.
    pitch = hub_width / 4
    sram_y = snap_down(hub[3] - sram_height, GRID_Y)
    srams = []
    for pair in range(4):
        left = hub_x + pair * pitch
        srams.append((snap_up(left + PAIR_GAP / 2, GRID_X), sram_y, "MY"))
        srams.append((snap_down(left + pitch - PAIR_GAP / 2 - sram_width, GRID_X), sram_y, "R0"))

    # PLACEMENT BLOCKAGES
    # The top's logic stays in the hub and the channels on its north, south and east sides. Everything west of
    # the hub is kept free of logic for the subcarrier buses and the converter inputs, and the ring and the other
    # channels for the wires to the lanes' pin edges. Clock buffers and repeaters may stand there.
    core = (CORE_INSET, CORE_INSET, die_width - CORE_INSET, die_height - CORE_INSET)
    south = hub[1] - CHANNEL
    north = hub[3] + CHANNEL
    blockages = [(core[0], core[1], hub_x, core[3]),
                 (east_x, core[1], core[2], core[3]),
                 (hub_x, core[1], east_x, south),
                 (hub_x, north, east_x, core[3])]

    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": core,
        "lane_size": (lane_width, lane_height),
        "hub": hub,
        "lanes": lanes,
        "srams": srams,
        "blockages": blockages,
        "logic_region": (hub_x, south, east_x, north),
        "cell_area": cell_area,
        "hub_utilization": cell_area / free_area(hub_width),
    }


def tcl_list(values):
    return "{" + " ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in values) + "}"


def write_outputs(floorplan, make_path, source):
    make_path.parent.mkdir(parents=True, exist_ok=True)
    die, core = floorplan["die"], floorplan["core"]
    header = f"# Written by flow/svr/floorplan.py from {source}"
    lines = [header,
             f"set svr_die {tcl_list(die)}",
             f"set svr_core {tcl_list(core)}",
             f"set svr_hub {tcl_list(floorplan['hub'])}",
             "set svr_lane_slots {" + " ".join(tcl_list(slot) for slot in floorplan["lanes"]) + "}",
             "set svr_sram_slots {" + " ".join(tcl_list(slot) for slot in floorplan["srams"]) + "}",
             "set svr_blockages {" + " ".join(tcl_list(box) for box in floorplan["blockages"]) + "}",
             f"set svr_logic_region {tcl_list(floorplan['logic_region'])}"]
    slots = "\n".join(lines) + "\n"
    make_path.with_suffix(".tcl").write_text(slots)
    # The flow restarts its floorplan when this file changes, so it carries a digest of the slots beside it.
    make = [header,
            f"# slots and blockages {hashlib.sha1(slots.encode()).hexdigest()}",
            f"# hub logic {floorplan['cell_area']:.1f} um2 at {100 * floorplan['hub_utilization']:.1f}% "
            "of the hub's free area and its channels",
            "export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die),
            "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core)]
    make_path.write_text("\n".join(make) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized top netlist, for the hub's logic area")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs; the lane's gives the slot size")
    parser.add_argument("--lane-def", help="placed lane DEF, whose DIEAREA wins over the lane LEF")
    parser.add_argument("--outline", help="footprint reference whose die this floorplan must keep")
    parser.add_argument("--out", required=True, type=Path, help="make include; the Tcl slots go beside it")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    if args.lane_def:
        lane_width, lane_height = lane_outline(args.lane_def)
        source = args.lane_def
    elif LANE_MASTER in sizes:
        lane_width, lane_height = sizes[LANE_MASTER]
        source = "the lane abstract"
    else:
        lane_width, lane_height = PLAN_LANE
        source = "the plan's lane outline"
    cell_area = logic_area(args.netlist, sizes) if args.netlist else 0.0

    floorplan = plan(lane_width, lane_height, cell_area)
    if args.outline:
        # The hub takes the width, on the slot grid, that gives the reference's die, so that every slot, the
        # hub and the outline stay where the reference release had them.
        want = reference_die(args.outline)
        hub_width = snap_up(lane_width, GRID_X)
        while True:
            trial = plan(lane_width, lane_height, 0.0, hub_width)
            if abs(trial["die"][2] - want[0]) < 0.0005 and abs(trial["die"][3] - want[1]) < 0.0005:
                break
            if trial["die"][2] > want[0] + 0.0005:
                raise SystemExit(f"no hub width gives the die {want[0]} x {want[1]} um of {args.outline}")
            hub_width = snap_up(hub_width + GRID_X, GRID_X)
        floorplan = plan(lane_width, lane_height, cell_area, hub_width)
        source += f", outline of {args.outline}"
    write_outputs(floorplan, args.out, source)
    die = floorplan["die"]
    print(f"floorplan: lane {lane_width:.2f} x {lane_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um "
          f"({die[2] / die[3]:.2f}:1), hub logic {cell_area:.0f} um2 at {100 * floorplan['hub_utilization']:.0f}%")


if __name__ == "__main__":
    main()
