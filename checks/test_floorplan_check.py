import os
import subprocess
import sys
from pathlib import Path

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
