#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

ASPECT = 1.5            # width over height of the die
UTILIZATION = 0.58      # cells, scan flops and taps over the core
MARGIN = 1.08           # core inset from the die edge, four rows
ROW = 0.27              # ASAP7 row height
TAP_SHARE = 0.01        # taps every 25 um in each row
MAX_UTILIZATION = 0.66  # at most this full when the outline is given


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(netlist):
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    cells = []
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells.append(match.group(1))
    return cells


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
    return round(die[0] / units, 3), round(die[1] / units, 3)


def core_of(height):
    return (ASPECT * height - 2 * MARGIN) * (height - 2 * MARGIN)


def outline(core_area):
    # The die height steps in two rows (0.54 um), so the width is exactly 1.5 times it and stays on the site grid.
    # Of the two steps around the exact size, the one whose utilization lies nearer the target is taken.
    step = 2 * ROW
    height = 2 * MARGIN + math.sqrt(core_area / ASPECT)
    while core_of(height) < core_area:
        height += 0.001
    low = math.floor(height / step) * step
    high = low + step
    height = min((low, high), key=lambda h: abs(core_area / core_of(h) - 1))
    return round(ASPECT * height, 3), round(height, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", help="footprint reference whose die this floorplan must keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    missing = sorted({cell for cell in cells if cell not in sizes})
    if missing:
        raise SystemExit(f"cells without a LEF size: {' '.join(missing[:10])}")

    area = sum(sizes[cell] for cell in cells)
    scan_growth = 0.0
    flops = 0
    for cell in cells:
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            flops += 1
            scan_growth += sizes[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"] - sizes[cell]
    placed_area = (area + scan_growth) * (1 + TAP_SHARE)
    width, height = outline(placed_area / UTILIZATION)
    source = args.netlist
    if args.outline:
        # The outline of the reference release, so that the lane stays a drop-in; the utilization follows from it.
        width, height = reference_die(args.outline)
        source += f", outline of {args.outline}"
        if placed_area / ((width - 2 * MARGIN) * (height - 2 * MARGIN)) > MAX_UTILIZATION:
            raise SystemExit(f"the cells need more than {100 * MAX_UTILIZATION:.0f}% of the outline of {args.outline}")
    core = (MARGIN, MARGIN, round(width - MARGIN, 3), round(height - MARGIN, 3))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    Path(args.out).write_text(
        f"# Written by flow/svr_lane/floorplan.py from {source}\n"
        f"# cells {len(cells)}, flops {flops}, cell area {area:.1f} um2, with scan flops and taps {placed_area:.1f} um2\n"
        f"# die {width} x {height} um, core utilization {100 * placed_area / core_area:.1f}%\n"
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
    )
    print(f"floorplan: {len(cells)} cells, {flops} flops, die {width} x {height} um, "
          f"utilization {100 * placed_area / core_area:.1f}%")


if __name__ == "__main__":
    main()
