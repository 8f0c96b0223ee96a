import json
import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_lvs_shorts.py")

SHORT = "1 shorts: net_a [u_a/Y (10.10, 5.00)] with net_b [u_b/Y (30.00, 5.00)]"


def run(report, gds):
    result = subprocess.run([sys.executable, CHECK, str(report), str(gds)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def write_report(path, text=SHORT, status="fail"):
    item = {"name": "shorts", "status": status, "text": text}
    path.write_text(json.dumps({"checks": {"lvs": {"status": status, "items": [item]}}}))
    return path


def write_gds(path, gap=0.22, extra=()):
    """Two nets, each a Metal2 wire down to a Metal1 pin through one Via1 cut; the cuts stand gap um apart."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("westerly_trs")
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, 60, 60))
    metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)
    left = 20.0
    right = left + 0.19 + gap
    for x, wire in ((left, db.DBox(10.0, 4.9, left + 0.19, 5.1)), (right, db.DBox(right, 4.9, 30.1, 5.1))):
        top.shapes(metal1).insert(db.DBox(x - 0.04, 4.85, x + 0.23, 5.15))
        top.shapes(via1).insert(db.DBox(x, 4.905, x + 0.19, 5.095))
        top.shapes(metal2).insert(wire)
    for layer, datatype, box in extra:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(str(path))
    return path


def test_cuts_at_minimum_space_pass(tmp_path):
    code, output = run(write_report(tmp_path / "r.json"), write_gds(tmp_path / "a.gds"))
    assert code == 0, output
    assert "joined only by the Magic reading of the cuts" in output
    assert "check_lvs_shorts: PASS" in output


def test_drawn_short_fails(tmp_path):
    bridge = [(10, 0, (20.1, 5.2, 20.7, 5.4)), (10, 0, (20.1, 5.0, 20.3, 5.4)), (10, 0, (20.5, 5.0, 20.7, 5.4))]
    code, output = run(write_report(tmp_path / "r.json"), write_gds(tmp_path / "b.gds", extra=bridge))
    assert code == 1, output
    assert "joined in the GDS as drawn" in output


def test_fill_shape_short_fails(tmp_path):
    fill = [(10, 22, (20.0, 4.95, 20.7, 5.05))]
    code, output = run(write_report(tmp_path / "r.json"), write_gds(tmp_path / "f.gds", extra=fill))
    assert code == 1, output
    assert "joined in the GDS as drawn" in output


def test_unexplained_short_fails(tmp_path):
    code, output = run(write_report(tmp_path / "r.json"), write_gds(tmp_path / "c.gds", gap=0.5))
    assert code == 1, output
    assert "does not join them either" in output


def test_unparsed_report_fails(tmp_path):
    text = "2 shorts: net_a [u_a/Y (10.10, 5.00)] with net_b [u_b/Y (30.00, 5.00)]; and 1 more"
    code, output = run(write_report(tmp_path / "r.json", text=text), write_gds(tmp_path / "d.gds"))
    assert code == 1, output
    assert "parsed 1 of 2 shorts" in output


def test_point_off_every_shape_fails(tmp_path):
    text = "1 shorts: net_a [u_a/Y (40.00, 40.00)] with net_b [u_b/Y (30.00, 5.00)]"
    code, output = run(write_report(tmp_path / "r.json", text=text), write_gds(tmp_path / "e.gds"))
    assert code == 1, output
    assert "no conducting shape" in output


def test_report_without_lvs_fails(tmp_path):
    report = tmp_path / "r.json"
    report.write_text(json.dumps({"checks": {}}))
    code, output = run(report, write_gds(tmp_path / "g.gds"))
    assert code == 1, output
    assert "no lvs check" in output


def test_no_short_reported_passes(tmp_path):
    code, output = run(write_report(tmp_path / "r.json", text="0 shorts", status="pass"), tmp_path / "none.gds")
    assert code == 0, output
    assert "reports no short" in output
