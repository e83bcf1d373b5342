import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests/cases/floorplan_pin_wrong_side/lane.def"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"


def run_check(def_path):
    command = [sys.executable, str(ROOT / "checks/floorplan_check.py"), "lane", "--def", str(def_path),
               "--config", str(ROOT / "flow/svr_lane/config.mk"), "--lef", str(CELLS)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    items = {line.split(":")[0].split()[1]: line for line in result.stdout.splitlines() if ":" in line}
    return result.returncode, items


def test_pin_on_wrong_side_fails():
    code, items = run_check(CASE)
    assert code == 1
    assert items["pin_sides"].startswith("FAIL")
    assert "dec_data[0] on W" in items["pin_sides"]


def test_pin_moved_to_its_side_passes(tmp_path):
    moved = tmp_path / "lane.def"
    moved.write_text(CASE.read_text().replace("PLACED ( 0 5004 )", "PLACED ( 30240 5004 )"))
    _, items = run_check(moved)
    assert items["pin_sides"].startswith("PASS")


def test_unstitched_chains_never_pass():
    _, items = run_check(CASE)
    assert items["scan_chains"].startswith("FAIL")
    assert "not yet stitched" in items["scan_chains"]


# SPARE CELLS
SPARES = ROOT / "tests/cases/floorplan_spares"
SRAM = CELLS.parent / "fakeregfile_64x64.lef"
SPARE_ITEMS = ["spare_count", "spare_clusters", "spare_ties", "spare_spread", "spare_place", "spare_focus",
               "spare_status"]


def spare_layout(tmp_path, case, name="3_3_place_gp.def", logic=None, edit=None):
    # The cases hold the spares and a few registers; the rest of the block's logic is added here as plain
    # inverters, 80 per spare cell, so that the spares make 1.25% of it.
    text = (SPARES / case).read_text()
    spares = sum(1 for line in text.splitlines() if line.startswith("    - spare_") and "+ PLACED" in line)
    count = logic if logic is not None else 80 * spares
    where = "20000 10000" if case.startswith("lane") else "150000 110000"
    cells = "".join(f"    - logic_{k} INVx1_ASAP7_75t_L + PLACED ( {where} ) N ;\n" for k in range(count))
    text = text.replace("END COMPONENTS", cells + "END COMPONENTS")
    if edit:
        text = edit(text)
    path = tmp_path / name
    path.write_text(text)
    return path


def run_spares(def_path, level="lane", *extra):
    lefs = [CELLS] if level == "lane" else [CELLS, SRAM, SPARES / "svr_lane.lef"]
    command = [sys.executable, str(ROOT / "checks/floorplan_check.py"), level, "--def", str(def_path),
               "--config", str(SPARES / f"{'lane' if level == 'lane' else 'svr'}_config.mk"),
               "--lef", *map(str, lefs), *extra]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    items = {line.split(":")[0].split()[1]: line for line in result.stdout.splitlines() if ":" in line}
    return result.returncode, items


def failing(items):
    return {name for name in SPARE_ITEMS if not items[name].startswith("PASS")}


def test_spares_pass_in_the_lane(tmp_path):
    _, items = run_spares(spare_layout(tmp_path, "lane.def"))
    assert failing(items) == set(), [items[name] for name in failing(items)]
    assert "6 clusters, 54 cells" in items["spare_count"]
    assert items["scan_chains"].startswith("PASS")


def test_spares_pass_in_the_top(tmp_path):
    _, items = run_spares(spare_layout(tmp_path, "svr.def"), "top")
    assert failing(items) == set(), [items[name] for name in failing(items)]
    assert "4 x 2 grid over 115.19 85.02 206.16 115.98 um" in items["spare_spread"]


@pytest.mark.parametrize("case, level, fails, words", [
    ("lane_missing_cluster.def", "lane", {"spare_count", "spare_clusters"}, "5 clusters, 45 cells"),
    ("lane_wrong_master.def", "lane", {"spare_clusters"}, "spare_001_nand2 is NAND2x2_ASAP7_75t_L"),
    ("lane_scattered.def", "lane", {"spare_clusters"}, "spare_005_mux2 stands"),
    ("lane_untied_input.def", "lane", {"spare_ties"}, "spare_002_aoi22 B1 on no net, not spare_002_low"),
    ("lane_driven_output.def", "lane", {"spare_ties"}, "spare_000_inv Y drives 2 pins on chain_4"),
    ("lane_grid_cell_empty.def", "lane", {"spare_spread"}, "empty: column 1 row 0"),
    ("lane_outside_core.def", "lane", {"spare_place"}, "1 spare cells outside the core"),
    ("lane_focus_far.def", "lane", {"spare_focus"}, "off: spare_004 at"),
    ("svr_in_channel.def", "top", {"spare_place"}, "1 spare cells outside the hub slot"),
    ("svr_over_tap_bank.def", "top", {"spare_place"}, "1 over a lane or macro, 0 unplaced; spare_009_inv"),
])
def test_spare_fault_fails_its_item(tmp_path, case, level, fails, words):
    code, items = run_spares(spare_layout(tmp_path, case), level)
    assert code == 1
    assert failing(items) == fails
    assert any(words in items[name] for name in fails), [items[name] for name in fails]


def test_spares_beyond_their_share_fail(tmp_path):
    _, items = run_spares(spare_layout(tmp_path, "lane.def", logic=2700))
    assert failing(items) == {"spare_count"}
    assert "1.99% of 2708 other placed logic cells, 0.9% to 1.5%" in items["spare_count"]


def test_placed_spares_after_detailed_placement_fail(tmp_path):
    _, items = run_spares(spare_layout(tmp_path, "lane.def", name="3_5_place_dp.def"))
    assert failing(items) == {"spare_status"}
    assert "54 PLACED, 3_5_place_dp wants FIXED" in items["spare_status"]


def test_fixed_spares_after_detailed_placement_pass(tmp_path):
    def fix(text):
        return "\n".join(line.replace("+ PLACED", "+ FIXED") if line.startswith("    - spare_") else line
                         for line in text.splitlines()) + "\n"
    _, items = run_spares(spare_layout(tmp_path, "lane.def", name="lane.def", edit=fix), "lane",
                          "--stage", "3_5_place_dp")
    assert failing(items) == set()


def test_stage_unknown_never_passes(tmp_path):
    _, items = run_spares(spare_layout(tmp_path, "lane.def", name="lane.def"))
    assert failing(items) == {"spare_status"}
    assert "cannot tell the stage" in items["spare_status"]


def test_layout_without_spares_fails():
    _, items = run_check(CASE)
    assert all(items[name].startswith("FAIL") for name in SPARE_ITEMS)
    assert "0 clusters" in items["spare_count"]


def test_spare_between_tap_banks_fails(tmp_path):
    # The strip between tap banks 0 and 1 holds the tap control's clock leaves, and no spare may stand there.
    path = spare_layout(tmp_path, "svr.def", edit=lambda text: text.replace(
        "spare_000_mux2 AO22x1_ASAP7_75t_L + PLACED ( 127656 92610 ) FS",
        "spare_000_mux2 AO22x1_ASAP7_75t_L + PLACED ( 125010 125010 ) FS"))
    code, items = run_spares(path, "top")
    assert code == 1
    assert items["spare_place"].startswith("FAIL")
    assert "spare_000_mux2" in items["spare_place"]
