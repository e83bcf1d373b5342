#!/usr/bin/env python3

import argparse
import json
import os
import sys

from timing_targets import ReadError, read_results

CORNERS = ["SS", "TT", "FF"]
GROUPS = [
    ("func", "core_to_half", "clk_core to clk_half"),
    ("func", "half_to_core", "clk_half to clk_core"),
    ("func", "sram_pins", "Tap-bank (SRAM) pins"),
    ("shift", "scan_shift", "Scan shift"),
]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "CELLS", "TIMING_DIR"),
                        help="level name, cell_share.py figures, folder of flat_timing.tcl results")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    share_rows = []
    hold_rows = []
    sources = []
    for name, cells_path, timing_dir in args.level:
        try:
            with open(cells_path) as handle:
                cells = json.load(handle)
            share_rows.append([name, f"{cells['hold_buffers']:,}", f"{cells['hold_buffer_area_um2']:,.1f}",
                               f"{cells['cell_area_um2']:,.1f}", f"{cells['hold_buffer_pct']:.2f}%"])
            sources.append(f"{name}: {cells['def']}")
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{name}: cell figures could not be read: {error}")
            share_rows.append([name, "-", "-", "-", "not measured"])

        for mode, group, label in GROUPS:
            row = [name, label]
            for corner in CORNERS:
                path = os.path.join(timing_dir, f"timing_{mode}_{corner}.txt")
                try:
                    results = read_results(path)
                    value = results["groups"][group]
                    row.append("no paths" if value is None else f"{value:+.1f}")
                except (OSError, ReadError) as error:
                    problems.append(f"{name}: {error}")
                    row.append("not measured")
            if group == "sram_pins" and all(cell == "no paths" for cell in row[2:]):
                row[2:] = ["no SRAM"] * len(CORNERS)
            hold_rows.append(row)

    text = "\n\n".join([
        simple_table(["Level", "Hold buffers", "Buffer area (um2)", "Cell area (um2)", "Share"], share_rows),
        simple_table(["Level", "Hold path group", "SS (ps)", "TT (ps)", "FF (ps)"], hold_rows),
        "\n".join(["Measured on:", ""] + [f"* {source}" for source in sources]),
    ])
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(text)
    for problem in problems:
        print(f"FAIL figures: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
