import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_tm2_spacing.py")


def run(path):
    result = subprocess.run([sys.executable, CHECK, str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def write_gds(path, boxes, layer=134, datatype=0):
    """Boxes in um as (x0, y0, x1, y1) on TopMetal2 drawing."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    index = layout.layer(layer, datatype)
    for box in boxes:
        top.shapes(index).insert(db.DBox(*box))
    layout.write(str(path))
    return path


# BAD LAYOUTS
def test_wide_lines_too_close(tmp_path):
    path = write_gds(tmp_path / "close.gds", [(0, 0, 20, 100), (23, 0, 43, 100)])
    code, output = run(path)
    assert code == 1
    assert "3.000 um apart" in output
    assert "1 violations" in output


def test_wide_tap_beside_narrow_line(tmp_path):
    path = write_gds(tmp_path / "tap.gds", [(0, 0, 60, 20), (0, 22, 100, 24)])
    code, output = run(path)
    assert code == 1
    assert "2.000 um apart" in output


def test_pin_shapes_count(tmp_path):
    layout = db.Layout()
    top = layout.create_cell("TOP")
    top.shapes(layout.layer(134, 0)).insert(db.DBox(0, 0, 20, 100))
    top.shapes(layout.layer(134, 2)).insert(db.DBox(24, 0, 44, 100))
    path = tmp_path / "pin.gds"
    layout.write(str(path))
    assert run(path)[0] == 1


def test_def_taps_too_close(tmp_path):
    path = tmp_path / "taps.def"
    path.write_text("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 10000 0 ) ( 10000 120000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 34000 0 ) ( 34000 120000 ) ;
END SPECIALNETS
END DESIGN
""")
    code, output = run(path)
    assert code == 1
    assert "4.000 um apart" in output


# CLEAN LAYOUTS
@pytest.mark.parametrize("boxes", [
    [(0, 0, 20, 100), (25, 0, 45, 100)],     # exactly 5 um
    [(0, 0, 20, 40), (23, 0, 43, 40)],       # run of 40 um
    [(0, 0, 4, 100), (7, 0, 11, 100)],       # both lines narrow
    [(0, 0, 20, 100), (23, 60, 43, 100)],    # run of exactly 40 um
    [(0, 0, 20, 100), (20, 0, 40, 100)],     # abutting shapes are one line
])
def test_clean(tmp_path, boxes):
    path = write_gds(tmp_path / "clean.gds", boxes)
    assert run(path)[0] == 0


# LAYOUTS THAT CANNOT BE JUDGED
def test_no_topmetal2(tmp_path):
    path = write_gds(tmp_path / "empty.gds", [(0, 0, 20, 100)], layer=126)
    code, output = run(path)
    assert code == 2
    assert "no TopMetal2 shape" in output


def test_missing_file(tmp_path):
    assert run(tmp_path / "absent.gds")[0] == 2
