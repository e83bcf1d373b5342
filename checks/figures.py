#!/usr/bin/env python3

import argparse
import json
import sys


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
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "CELLS"),
                        help="level name and its cell_share.py figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    rows = []
    sources = []
    for name, cells_path in args.level:
        try:
            with open(cells_path) as handle:
                cells = json.load(handle)
            rows.append([name, f"{cells['hold_buffers']:,}", f"{cells['hold_buffer_area_um2']:,.1f}",
                         f"{cells['cell_area_um2']:,.1f}", f"{cells['hold_buffer_pct']:.2f}%",
                         f"{cells['slvt_cells']:,} of {cells['cells']:,}", f"{cells['slvt_pct']:.1f}%"])
            sources.append(f"{name}: {cells['def']}")
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{name}: cell figures could not be read: {error}")
            rows.append([name] + ["-"] * 5 + ["not measured"])

    # Hold slack by path group is the hold report's alone (checks/hold_report.py)
    text = "\n\n".join([
        simple_table(["Level", "Hold buffers", "Buffer area (um2)", "Cell area (um2)", "Hold-buffer share",
                      "SLVT cells", "SLVT share"], rows),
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
