import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"
LEF_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
LEFS = [LEF_DIR / "asap7_tech_1x_201209.lef", LEF_DIR / "asap7sc7p5t_28_L_1x_220121a.lef",
        LEF_DIR / "asap7sc7p5t_28_SL_1x_220121a.lef"]


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "checks" / script), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.splitlines()


def item(lines, name):
    found = [line for line in lines if line.split()[1].endswith(":" + name)]
    assert len(found) == 1, lines
    return found[0]


# HOLD BUFFERS AND SLVT

def cell_share(def_path, *extra):
    return run("cell_share.py", "--level", "case", "--def", def_path, "--lef", *LEFS, *extra)


def test_slvt_heavy_layout_fails():
    code, lines = cell_share(CASES / "targets_cells/slvt_heavy.def")
    assert code == 1
    assert item(lines, "slvt_share").startswith("FAIL case:slvt_share 55.6%")
    assert item(lines, "hold_buffer_share").startswith("PASS")


def test_hold_heavy_layout_fails():
    code, lines = cell_share(CASES / "targets_cells/hold_heavy.def")
    assert code == 1
    assert item(lines, "hold_buffer_share").startswith("FAIL case:hold_buffer_share 22.64%")
    assert item(lines, "slvt_share").startswith("PASS")


def test_same_cells_in_lvt_pass(tmp_path):
    layout = tmp_path / "lvt.def"
    layout.write_text((CASES / "targets_cells/slvt_heavy.def").read_text().replace("_SL + PLACED", "_L + PLACED"))
    code, lines = cell_share(layout)
    assert code == 0
    assert all(line.startswith("PASS") for line in lines)


def test_unknown_master_fails():
    code, lines = cell_share(CASES / "targets_cells/unreadable.def")
    assert code == 1
    assert lines == ["FAIL case:cell_share could not be read: "
                     f"{CASES / 'targets_cells/unreadable.def'}: master INVx1_ASAP7_75t_X of u_g is in no LEF"]


def test_hold_name_without_repair_fails():
    code, lines = cell_share(CASES / "targets_cells/hold_name_only.def")
    assert code == 1
    assert "was not added by timing repair" in lines[0]


def test_more_hold_buffers_than_logged_fails(tmp_path):
    log = tmp_path / "repair.log"
    log.write_text("[INFO RSZ-0032] Inserted 1 hold buffers.\n")
    code, lines = cell_share(CASES / "targets_cells/hold_heavy.def", "--log", log)
    assert code == 1
    assert "2 hold buffers in the layout, only 1 in the repair logs" in lines[0]


# CLOCK INSERTION AND SKEW

def test_lane_arrivals_pass():
    code, lines = run("clock_targets.py", CASES / "targets_clocks/lane_good.txt")
    assert code == 0, lines


def test_late_register_fails_skew_and_insertion():
    code, lines = run("clock_targets.py", CASES / "targets_clocks/lane_late_branch.txt")
    assert code == 1
    assert item(lines, "lane_skew").startswith("FAIL svr_lane:lane_skew 94.0 ps")
    assert item(lines, "insertion_clk_core").startswith("FAIL")


def test_truncated_arrivals_fail():
    code, lines = run("clock_targets.py", CASES / "targets_clocks/lane_truncated.txt")
    assert code == 1
    assert "no end line" in lines[-1]


def test_top_arrivals_pass():
    code, lines = run("clock_targets.py", CASES / "targets_clocks/top_good.txt")
    assert code == 0, lines
    assert len(lines) == 8


def test_unbalanced_top_fails():
    code, lines = run("clock_targets.py", CASES / "targets_clocks/top_unbalanced.txt")
    assert code == 1
    assert item(lines, "top_balance").startswith("FAIL svr:top_balance -29.2 ps")
    assert item(lines, "tap_bank_lead:u_tap_bank0.u_ram/rclk").startswith("NOTE svr:tap_bank_lead:u_tap_bank0.u_ram/rclk 0.1 ps")


# FLAT TIMING

def test_flat_run_passes():
    code, lines = run("timing_targets.py", "--blocks", 8, CASES / "targets_timing/flat_good.txt")
    assert code == 0, lines


def test_hold_miss_fails():
    code, lines = run("timing_targets.py", "--blocks", 8, CASES / "targets_timing/flat_hold_miss.txt")
    assert code == 1
    assert item(lines, "hold").startswith("FAIL svr:flat_func_FF:hold worst slack -12.4 ps, 37 failing")


def test_missing_lane_copy_fails():
    code, lines = run("timing_targets.py", "--blocks", 8, CASES / "targets_timing/flat_lane_missing.txt")
    assert code == 1
    assert item(lines, "inputs").startswith("FAIL svr:flat_func_FF:inputs 7 block copies, expected 8")


def test_missing_group_fails():
    code, lines = run("timing_targets.py", "--blocks", 8, CASES / "targets_timing/flat_group_missing.txt")
    assert code == 1
    assert "no hold figure for the group half_to_core" in lines[0]


# REPORT FIGURES

def test_figures_without_cell_figures_fail(tmp_path):
    cells = tmp_path / "cells.json"
    cells.write_text(json.dumps({"def": "case.def", "hold_buffers": 3, "hold_buffer_area_um2": 0.2,
                                 "cell_area_um2": 1000.0, "hold_buffer_pct": 0.02, "cells": 900,
                                 "slvt_cells": 90, "slvt_pct": 10.0}))
    table = tmp_path / "figures.rst"
    code, lines = run("figures.py", "--out", table, "--level", "svr_lane", tmp_path / "missing.json",
                      "--level", "svr", cells)
    assert code == 1
    assert sum(line.startswith("FAIL figures: svr_lane: cell figures could not be read") for line in lines) == 1
    assert "10.0%" in table.read_text()
    assert "not measured" in table.read_text()

