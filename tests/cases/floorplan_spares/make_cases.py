#!/usr/bin/env python3
"""Writes the small lane and top layouts with spare clusters that the floorplan check's tests read."""

import importlib.util
import os
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "checks"))
from floorplan_check import SPARE_KINDS, SPARE_TIE_NET, read_lefs  # noqa: E402

CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"
UNIT = 1000
SITE = 0.054
ROW = 0.27
DEF_ORIENT = {"R0": "N", "MY": "FN"}
HEADER = "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def dbu(value):
    return round(value * UNIT)


class Layout:
    def __init__(self, design, die, core, rows=True):
        self.design, self.die, self.core, self.with_rows = design, die, core, rows
        self.components, self.nets, self.pins = [], [], []
        self.sizes, self.lef_pins = read_lefs([CELLS])

    def rows(self):
        count = round((self.core[3] - self.core[1]) / ROW)
        sites = round((self.core[2] - self.core[0]) / SITE)
        return [f"ROW ROW_{k} asap7sc7p5t {dbu(self.core[0])} {dbu(self.core[1] + k * ROW)} {'N' if k % 2 == 0 else 'FS'} "
                f"DO {sites} BY 1 STEP {dbu(SITE)} 0 ;" for k in range(count)]

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")

    def cluster(self, number, x, y, region):
        # As the spare script lays a cluster: one row, the tie first, centred on the point within the region.
        name = f"spare_{number:03d}"
        masters = [("tie", SPARE_KINDS["tie"])] + [(kind, master) for kind, master in SPARE_KINDS.items()
                                                    if kind != "tie"]
        width = sum(self.sizes[master][0] for _, master in masters)
        row = int((y - self.core[1]) // ROW)
        left = max(min(x - width / 2, region[2] - width), region[0], self.core[0])
        left = self.core[0] + int(round((left - self.core[0]) / SITE, 6)) * SITE
        inputs = [f"( {name}_tie L )"]
        tie_net = SPARE_TIE_NET.format(number)
        for kind, master in masters:
            self.place(f"{name}_{kind}", master, left, self.core[1] + row * ROW, "N" if row % 2 == 0 else "FS")
            left += self.sizes[master][0]
            for pin, (direction, use) in sorted(self.lef_pins[master].items()):
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    inputs.append(f"( {name}_{kind} {pin} )")
        self.nets.append(f"    - {tie_net} {' '.join(inputs)} + USE SIGNAL ;")

    def text(self):
        lines = [HEADER.format(design=self.design).rstrip("\n"),
                 f"DIEAREA ( {dbu(self.die[0])} {dbu(self.die[1])} ) ( {dbu(self.die[2])} {dbu(self.die[3])} ) ;"]
        lines += self.rows() if self.with_rows else []
        if self.pins:
            lines += [f"PINS {len(self.pins)} ;"] + self.pins + ["END PINS"]
        lines += [f"COMPONENTS {len(self.components)} ;"] + self.components + ["END COMPONENTS"]
        lines += [f"NETS {len(self.nets)} ;"] + self.nets + ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def grid_points(region, columns, rows):
    x0, y0, x1, y1 = region
    return [(x0 + (column + 0.5) * (x1 - x0) / columns, y0 + (row + 0.5) * (y1 - y0) / rows)
            for row in range(rows) for column in range(columns)]


def registers(layout, prefix, points):
    for k, (x, y) in enumerate(points):
        layout.place(f"{prefix}.r{k}_reg", "SDFHx1_ASAP7_75t_L", x, y)
    width, height = layout.sizes["SDFHx1_ASAP7_75t_L"]
    return (sum(x for x, _ in points) / len(points) + width / 2, sum(y for _, y in points) / len(points) + height / 2)


def lane():
    # A 40 x 20 um lane with a 2 x 2 grid and one focus cluster each for u_regs and u_lms, and a chain of the
    # registers from scan_in to scan_out.
    layout = Layout("svr_lane", (0, 0, 40.0, 20.0), (1.08, 1.08, 38.88, 18.9))
    core = layout.core
    for number, (x, y) in enumerate(grid_points(core, 2, 2)):
        layout.cluster(number, x, y, core)
    lms = registers(layout, "u_lms", [(4.32, 3.24), (6.48, 3.24), (8.64, 3.51), (10.8, 3.51)])
    regs = registers(layout, "u_regs", [(27.0, 15.12), (29.16, 15.12), (31.32, 15.39), (33.48, 15.39)])
    layout.cluster(4, *regs, core)
    layout.cluster(5, *lms, core)
    chain = [f"u_lms.r{k}_reg" for k in range(4)] + [f"u_regs.r{k}_reg" for k in range(4)]
    layout.nets.append(f"    - scan_in ( PIN scan_in ) ( {chain[0]} SI ) + USE SIGNAL ;")
    for k, (left, right) in enumerate(zip(chain, chain[1:])):
        layout.nets.append(f"    - chain_{k} ( {left} QN ) ( {right} SI ) + USE SIGNAL ;")
    layout.nets.append(f"    - scan_out ( PIN scan_out ) ( {chain[-1]} QN ) + USE SIGNAL ;")
    for name, x, direction in (("scan_in", 19.98, "INPUT"), ("scan_out", 21.06, "OUTPUT")):
        layout.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                           f"      + PORT\n        + LAYER M5 ( -12 0 ) ( 12 48 )\n"
                           f"        + PLACED ( {dbu(x)} 0 ) N ;")
    return layout.text()


def top():
    # The top's lanes and tap banks in their slots of the floorplan script, with a 4 x 2 grid in the hub below
    # the tap banks and one focus cluster each for u_axi_regs and u_tap_ctrl.
    spec = importlib.util.spec_from_file_location("top_floorplan", ROOT / "flow/svr/floorplan.py")
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    plan = floorplan.plan(91.53, 61.02, 0.0)
    # The top's check reads no rows, so they are left out.
    layout = Layout("svr", plan["die"], plan["core"], rows=False)
    for k, (x, y, orient) in enumerate(plan["lanes"]):
        layout.place(f"u_lane_{k}", "svr_lane", x, y, DEF_ORIENT[orient], "FIXED")
    for k, (x, y, orient) in enumerate(plan["srams"]):
        layout.place(f"u_taps_{k}", "fakeregfile_64x64", x, y, DEF_ORIENT[orient], "FIXED")
    hub = plan["hub"]
    region = (hub[0], hub[1], hub[2], min(y for _, y, _ in plan["srams"]) - 2.0)
    for number, (x, y) in enumerate(grid_points(region, 4, 2)):
        layout.cluster(number, x, y, region)
    axi = registers(layout, "u_axi_regs", [(hub[2] - 6.48, hub[1] + 10.8), (hub[2] - 2.16, hub[1] + 11.07)])
    tap = registers(layout, "u_tap_ctrl", [(hub[0] + 21.6, region[3] - 2.7), (hub[0] + 25.92, region[3] - 2.43)])
    layout.cluster(8, *axi, region)
    layout.cluster(9, *tap, region)
    return layout.text()


def counted(text):
    for section in ("COMPONENTS", "NETS"):
        body = text.split(f"\n{section} ")[1].split(f"\nEND {section}")[0]
        count = sum(1 for line in body.splitlines() if line.startswith("    - "))
        text = text.replace(f"\n{section} {body.split(' ')[0]} ;", f"\n{section} {count} ;", 1)
    return text


def variant(text, old, new):
    assert old in text, old
    return text.replace(old, new, 1)


def drop(text, prefix):
    kept = [line for line in text.splitlines() if not line.startswith(f"    - {prefix}")]
    return "\n".join(kept) + "\n"


def main():
    lane_text = lane()
    (HERE / "lane.def").write_text(lane_text)
    bad = {
        "missing_cluster": drop(lane_text, "spare_003"),
        "wrong_master": variant(lane_text, "spare_001_nand2 NAND2x1_ASAP7_75t_L", "spare_001_nand2 NAND2x2_ASAP7_75t_L"),
        "untied_input": variant(lane_text, " ( spare_002_aoi22 B1 )", ""),
        "driven_output": variant(lane_text, "( u_regs.r1_reg SI )", "( u_regs.r1_reg SI ) ( spare_000_inv Y )"),
        "grid_cell_empty": lane_text,
        "focus_far": lane_text,
        "outside_core": lane_text,
        "scattered": lane_text,
    }
    # The south-east grid cluster moves into the north-west cell, the u_regs cluster into the south-west corner,
    # one tie cell below the core's first row, and the u_lms cluster's last cell 15 um north.
    for line in (line for line in lane_text.splitlines() if "+ PLACED" in line):
        words = line.split()
        if line.startswith("    - spare_001_"):
            bad["grid_cell_empty"] = variant(bad["grid_cell_empty"], line, line.replace(
                f"( {words[6]} {words[7]} )", f"( {int(words[6]) - 18900} {int(words[7]) + 9720} )"))
        if line.startswith("    - spare_004_"):
            bad["focus_far"] = variant(bad["focus_far"], line, line.replace(
                f"( {words[6]} {words[7]} )", f"( {int(words[6]) - 25920} {int(words[7]) - 10800} )"))
        if line.startswith("    - spare_005_mux2 "):
            bad["scattered"] = variant(bad["scattered"], line, line.replace(
                f"( {words[6]} {words[7]} )", f"( {words[6]} {int(words[7]) + 15120} )"))
        if line.startswith("    - spare_000_tie "):
            bad["outside_core"] = variant(bad["outside_core"], line, line.replace(
                f"( {words[6]} {words[7]} )", f"( {words[6]} 540 )"))
    for name, text in bad.items():
        (HERE / f"lane_{name}.def").write_text(counted(text))

    top_text = top()
    (HERE / "svr.def").write_text(top_text)
    bad = {"in_channel": top_text, "over_tap_bank": top_text}
    for line in (line for line in top_text.splitlines() if "PLACED (" in line):
        words = line.split()
        if line.startswith("    - spare_008_mux2 "):
            # The u_axi_regs cluster stands at the hub's east edge; its last cell moves 3 um east, into the channel.
            bad["in_channel"] = variant(bad["in_channel"], line, line.replace(
                f"( {words[6]} {words[7]} )", f"( {int(words[6]) + 3024} {words[7]} )"))
    # The u_tap_ctrl cluster's inverter moves a micron into the tap bank above it.
    words = next(line for line in top_text.splitlines() if line.startswith("    - u_taps_2 ")).split()
    tap = (int(words[6]), int(words[7]))
    inverter = next(line for line in top_text.splitlines() if line.startswith("    - spare_009_inv "))
    words = inverter.split()
    bad["over_tap_bank"] = variant(bad["over_tap_bank"], inverter, inverter.replace(
        f"( {words[6]} {words[7]} )", f"( {tap[0] + 1026} {tap[1] + 1080} )"))
    for name, text in bad.items():
        (HERE / f"svr_{name}.def").write_text(counted(text))


if __name__ == "__main__":
    main()
