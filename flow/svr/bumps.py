#!/usr/bin/env python3
"""Supply sites of the top: points on its M9 straps where the DSP's supply grid joins them."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

STEP = 10.8  # um between sites along a strap in the sign-off configuration
NETS = ("VDD", "VSS")
SOURCES = re.compile(r"^sources\.(VDD|VSS) = \[\n(?:  .*\n)*?\]\n", re.M)
DROP = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at ")


def straps(def_path, layer):
    """Centre x of every vertical strap of each supply net on the layer, with its y extent."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        shape = re.compile(rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
        for match in shape.finditer(block):
            x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
            if x0 == x1:
                found.setdefault(net, set()).add((x0, min(y0, y1), max(y0, y1)))
    return found


def every(spacing):
    """How many steps of the full set one spacing takes."""
    ratio = spacing / STEP
    if round(ratio) < 1 or abs(ratio - round(ratio)) > 1e-6:
        raise SystemExit(f"site spacing {spacing} um is not a whole multiple of {STEP} um")
    return round(ratio)


def sites(strap_list, spacing=STEP):
    # A wider spacing keeps every second or fourth site of the full set, so that the sites stay where the DSP's
    # grid crosses the straps. The kept set is centred on the strap as near as that grid allows.
    steps = every(spacing)
    points = []
    for x, y_low, y_high in sorted(strap_list):
        full = []
        y = y_low + STEP / 2
        while y <= y_high - STEP / 2 + 1e-6:
            full.append(y)
            y += STEP
        starts = [full[first::steps] for first in range(min(steps, len(full)))]
        kept = min(starts, key=lambda kept: abs((kept[0] - y_low) - (y_high - kept[-1])))
        points.extend((x, y) for y in kept)
    return points


def fragment(found, layer, spacing):
    lines = []
    for net in NETS:
        points = sites(found[net], spacing)
        rows = [", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 6])
                for start in range(0, len(points), 6)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]\n")
    return lines


def write_copy(config, out, lines, spacing, layer):
    """The sign-off configuration with its supply sites replaced, checked by reading it back."""
    text = Path(config).read_text()
    blocks = list(SOURCES.finditer(text))
    if [block.group(1) for block in blocks] != list(NETS):
        raise SystemExit(f"{config}: expected one sources.VDD and then one sources.VSS list")
    copy = text[:blocks[0].start()] + lines[0] + text[blocks[0].end():blocks[1].start()] + lines[1] \
        + text[blocks[1].end():]
    header = (f"# Copy of {config} written by flow/svr/bumps.py, with a supply site every {spacing:g} um along "
              f"every {layer} strap\n")
    Path(out).write_text(header + copy)
    counts = {net: len(tomllib.loads(header + copy)["power"]["sources"][net]) for net in NETS}
    return counts


def drops(report_path):
    """Worst drop of each rail in a sign-off report, in % of the supply, with the item's text."""
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("the report holds no ir check")
    found = {}
    for item in check["items"]:
        net = item["name"].removeprefix("drop/")
        if item["name"].startswith("drop/") and net in NETS:
            match = DROP.match(item["text"])
            if item["status"] not in ("pass", "fail") or not match:
                raise ValueError(f"{item['name']} has no figure: {item['text']}")
            found[net] = (float(match.group(1)), float(match.group(2)))
    missing = [net for net in NETS if net not in found]
    if missing:
        raise ValueError(f"no drop figure for {', '.join(missing)}")
    return found


def table(runs, limit, out):
    rows = []
    problems = []
    for spacing, config, report_path in runs:
        try:
            counts = {net: len(tomllib.loads(Path(config).read_text())["power"]["sources"][net]) for net in NETS}
            found = drops(report_path)
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            problems.append(f"{spacing} um: {error} ({report_path})")
            continue
        worst = max(found[net][0] for net in NETS)
        rows.append([f"{float(spacing):g}", f"{counts['VDD']:,} + {counts['VSS']:,}",
                     f"{found['VDD'][0]:.2f}% ({found['VDD'][1]:.1f} mV)", f"{found['VSS'][0]:.2f}% ({found['VSS'][1]:.1f} mV)",
                     "yes" if worst <= limit else "no", f"``{report_path}``"])
    lines = [".. Generated by flow/svr/bumps.py (make supply-spacing); regenerate it rather than edit it.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Site spacing (um)", "     - Sites, VDD + VSS", "     - Drop VDD", "     - Drop VSS",
             f"     - Within {limit:g}%", "     - Report"]
    for row in rows:
        lines.extend(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row))
    text = "\n".join(lines) + "\n"
    if problems:
        for problem in problems:
            print(f"FAIL supply-spacing: {problem}")
        print(f"FAIL supply-spacing: {len(problems)} runs without a figure, no table written")
        return 1
    Path(out).write_text(text)
    print(text, end="")
    print(f"supply-spacing: {len(rows)} runs, written to {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="DEF of the top with its supply grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--spacing", type=float, default=STEP, help="um between sites along a strap")
    parser.add_argument("--config", help="sign-off configuration to copy with these sites")
    parser.add_argument("--out", help="the copy, or with --run the table")
    parser.add_argument("--run", nargs=3, action="append", metavar=("SPACING", "CONFIG", "REPORT"),
                        help="a spacing, its configuration and the report of its drop check, for the table")
    parser.add_argument("--limit", type=float, help="drop limit in % of the supply, for the table")
    args = parser.parse_args()

    if args.run:
        if not args.out or args.limit is None:
            parser.error("--run needs --out and --limit")
        return table(args.run, args.limit, args.out)
    if not args.def_path:
        parser.error("--def is needed")
    found = straps(args.def_path, args.layer)
    for net in NETS:
        if net not in found:
            raise SystemExit(f"no {args.layer} strap of {net} in {args.def_path}")
    lines = fragment(found, args.layer, args.spacing)
    if args.config:
        if not args.out:
            parser.error("--config needs --out")
        counts = write_copy(args.config, args.out, lines, args.spacing, args.layer)
        print(f"{args.out}: {counts['VDD']} VDD and {counts['VSS']} VSS sites, every {args.spacing:g} um")
        return 0
    print(f"# Written by flow/svr/bumps.py: a site every {args.spacing:g} um along every {args.layer} strap")
    print("".join(lines), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
