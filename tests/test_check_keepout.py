import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_keepout.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")

KEEPOUT = (1640, 0, 1940, 300)
MARKED = (1, 5, 8, 10, 30, 50, 67, 126, 134)


def run(path, config=CONFIG):
    result = subprocess.run([sys.executable, CHECK, str(path), "--config", str(config)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def write_gds(path, extra=(), skip_marker=None, marker=KEEPOUT, cell_at=(100, 100)):
    """A die with one cell and fill outside the keep-out, markers over it, and extra (layer, datatype, box) shapes."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("westerly_trs")
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, 1940, 2910))
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 2, 3.78))
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 2, 0.44))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(*cell_at))))
    top.shapes(layout.layer(10, 22)).insert(db.DBox(1600, 10, 1605, 15))
    for layer in MARKED:
        if layer != skip_marker:
            top.shapes(layout.layer(layer, 23)).insert(db.DBox(*marker))
    for layer, datatype, box in extra:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(str(path))
    return path


# GOOD LAYOUTS
def test_clean_layout_passes(tmp_path):
    code, output = run(write_gds(tmp_path / "clean.gds"))
    assert code == 0, output
    assert "check_keepout: PASS" in output


def test_shape_on_keepout_edge_passes(tmp_path):
    code, output = run(write_gds(tmp_path / "edge.gds", extra=[(126, 0, (1620, 0, 1640, 300))]))
    assert code == 0, output


# BAD LAYOUTS
def test_fill_inside_fails(tmp_path):
    code, output = run(write_gds(tmp_path / "fill.gds", extra=[(30, 22, (1800, 100, 1805, 105))]))
    assert code == 1, output
    assert "MISS 30/22: 1 shapes inside the keep-out" in output


def test_cell_inside_fails(tmp_path):
    code, output = run(write_gds(tmp_path / "cell.gds", cell_at=(1639, 150)))
    assert code == 1, output
    assert "MISS 1/0" in output
    assert "MISS 8/0" in output


def test_missing_marker_fails(tmp_path):
    code, output = run(write_gds(tmp_path / "no_tm2.gds", skip_marker=134))
    assert code == 1, output
    assert "MISS TopMetal2 (134/23)" in output


def test_short_marker_fails(tmp_path):
    code, output = run(write_gds(tmp_path / "short.gds", marker=(1640, 0, 1940, 290)))
    assert code == 1, output
    assert output.count("no no-fill marker over the whole keep-out") == len(MARKED)


# INPUTS THAT CANNOT BE READ
def test_unreadable_gds_cannot_run(tmp_path):
    path = tmp_path / "broken.gds"
    path.write_bytes(b"not a layout")
    code, output = run(path)
    assert code == 2, output
    assert "cannot run" in output


def test_config_without_keepout_cannot_run(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("export DIE_AREA = 0 0 1940 2910\n")
    code, output = run(write_gds(tmp_path / "clean.gds"), config)
    assert code == 2, output
    assert "sets no KEEPOUT" in output
