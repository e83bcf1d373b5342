import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
LAYER_PROPERTIES = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "KLayout/asap7.lyp"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

M1, M2, M4_LABEL, M5 = (19, 0), (20, 0), (40, 2), (50, 0)


# A top cell with its own M5 strap and two copies of a leaf cell that holds an M1 and an M2 box (units of 1 nm)
def write_layout(path, leaf_m2=(0, 0, 100, 40), second_leaf_at=(1000, 0), label_at=(50, 500), top_name="TOP"):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*key) for key in (M1, M2, M4_LABEL, M5)}
    leaf = layout.create_cell("LEAF")
    leaf.shapes(layers[M1]).insert(db.Box(0, 0, 40, 100))
    leaf.shapes(layers[M2]).insert(db.Box(*leaf_m2))
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(*second_leaf_at)))
    top.shapes(layers[M5]).insert(db.Box(0, 200, 2000, 260))
    top.shapes(layers[M4_LABEL]).insert(db.Text("pin", db.Trans(*label_at)))
    layout.write(str(path))
    return path


def compare(tmp_path, before, after, *extra, top="TOP"):
    json_path = tmp_path / "layers.json"
    command = [PYTHON, str(ROOT / "checks/gds_layers.py"), "--before", str(before), "--after", str(after),
               "--top", top, "--layers", str(LAYER_PROPERTIES), "--json", str(json_path), *map(str, extra)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    figures = {}
    if json_path.exists():
        report = json.loads(json_path.read_text())
        figures = {(entry["layer"], entry["datatype"]): entry for entry in report["layers"]}
    return result.returncode, result.stdout + result.stderr, figures


def test_same_layouts_pass(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds")
    code, output, figures = compare(tmp_path, before, after, "--frozen", "M1,M2,M5")
    assert code == 0, output
    assert not any(entry["changed"] for entry in figures.values())
    assert "gds layers of TOP: PASS" in output


def test_changed_leaf_counts_in_each_copy(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds", leaf_m2=(0, 0, 120, 40))
    code, output, figures = compare(tmp_path, before, after, "--frozen", "M5")
    assert code == 0, output
    assert figures[M2]["changed"] and figures[M2]["shapes_differing"] == 2
    assert abs(figures[M2]["area_um2"] - 2 * 0.020 * 0.040) < 1e-9
    assert figures[M2]["top_shapes_differing"] == 0
    assert not figures[M1]["changed"] and not figures[M5]["changed"]


def test_changed_frozen_layer_fails(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds", leaf_m2=(0, 0, 120, 40))
    code, output, _ = compare(tmp_path, before, after, "--frozen", "M2,M5")
    assert code == 1
    assert "FAIL TOP: frozen layer M2 changed on 20/0 (M2 drawing): 2 shapes" in output
    assert "gds layers of TOP: FAIL" in output


def test_moved_copy_changes_its_layers_only(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds", second_leaf_at=(1000, 300))
    code, output, figures = compare(tmp_path, before, after, "--frozen", "M5")
    assert code == 0, output
    assert figures[M1]["changed"] and figures[M2]["changed"]
    assert figures[M5]["method"] == "hierarchy" and not figures[M5]["changed"]


def test_moved_label_changes_its_layer(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds", label_at=(60, 500))
    code, output, figures = compare(tmp_path, before, after, "--frozen", "M4")
    assert code == 1
    assert figures[M4_LABEL]["texts_differing"] == 2 and figures[M4_LABEL]["top_texts_differing"] == 2
    assert "frozen layer M4 changed on 40/2 (M4 label)" in output


def test_full_xor_agrees_with_hierarchy(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds", leaf_m2=(0, 0, 120, 40), second_leaf_at=(1000, 300))
    _, _, quick = compare(tmp_path, before, after)
    _, _, full = compare(tmp_path, before, after, "--full")
    keys = ("shapes_differing", "area_um2", "texts_differing", "top_shapes_differing", "top_area_um2", "changed")
    assert {key: [quick[key][name] for name in keys] for key in quick} == \
        {key: [full[key][name] for name in keys] for key in full}


def test_missing_file_fails(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    code, output, _ = compare(tmp_path, before, tmp_path / "absent.gds")
    assert code == 1
    assert "absent.gds could not be read" in output


def test_missing_top_cell_fails(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    after = write_layout(tmp_path / "after.gds", top_name="OTHER")
    code, output, _ = compare(tmp_path, before, after)
    assert code == 1
    assert "after.gds has no cell TOP" in output


def test_unknown_frozen_layer_fails(tmp_path):
    before = write_layout(tmp_path / "before.gds")
    code, output, _ = compare(tmp_path, before, before, "--frozen", "M5,MX")
    assert code == 1
    assert "frozen layer MX is not in" in output
