#!/usr/bin/env python3
"""Supply sites of the top: points on its M9 straps where the DSP's supply grid joins them."""

import argparse
import re
from pathlib import Path

STEP = 10.8  # um between sites along a strap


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


def sites(strap_list):
    points = []
    for x, y_low, y_high in sorted(strap_list):
        y = y_low + STEP / 2
        while y <= y_high - STEP / 2 + 1e-6:
            points.append((x, y))
            y += STEP
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the top with its supply grid")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    found = straps(args.def_path, args.layer)
    for net in ("VDD", "VSS"):
        if net not in found:
            raise SystemExit(f"no {args.layer} strap of {net} in {args.def_path}")
    print(f"# Written by flow/svr/bumps.py: a site every {STEP} um along every {args.layer} strap")
    for net in ("VDD", "VSS"):
        points = sites(found[net])
        rows = [", ".join(f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in points[start:start + 6])
                for start in range(0, len(points), 6)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
