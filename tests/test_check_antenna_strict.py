import importlib.util
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_antenna_strict.py")
RULE_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# SG13G2 drawing layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# A 1 um2 gate whose poly runs out to a contact under a 20 x 20 um Metal1
# plate, which gives a Metal1 ratio of 400 against the kit's 200.
GATE = [
    (ACTIV, (0, 0, 1, 1)),
    (GATPOLY, (0, 0, 3, 1)),
    (CONT, (2.2, 0.42, 2.36, 0.58)),
    (METAL1, (2, 0, 22, 20)),
]
DIODE_ON_METAL1 = [
    (ACTIV, (10, 10, 11, 11)),
    (CONT, (10.42, 10.42, 10.58, 10.58)),
]

# The diffusion has a Metal1 piece of its own, joined to the plate by Metal2.
DIODE_BY_METAL2 = [
    (ACTIV, (30, 0, 31, 1)),
    (CONT, (30.42, 0.42, 30.58, 0.58)),
    (METAL1, (30, 0, 32, 2)),
    (VIA1, (21, 0.9, 21.19, 1.09)),
    (VIA1, (31.5, 0.9, 31.69, 1.09)),
    (METAL2, (20.5, 0.5, 32, 1.5)),
]

GDS_WRITER = """
import json
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("westerly_trs")
for (layer, datatype), box in json.loads(sys.argv[2]):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
layout.write(sys.argv[1])
"""


@pytest.fixture(scope="module")
def rule_decks():
    if not os.environ.get("PDK_ROOT"):
        pytest.fail("PDK_ROOT is not set")
    folder = os.path.join(os.environ["PDK_ROOT"], RULE_DECKS)
    if not os.path.isfile(os.path.join(folder, "antenna.drc")):
        pytest.fail(f"no antenna deck in {folder}")
    return folder


@pytest.fixture(scope="module")
def layout_python():
    # pytest may run in a Python without the klayout module.
    for python in (sys.executable, os.environ.get("PYTHON_EXE")):
        if python and subprocess.run([python, "-c", "import klayout.db"], capture_output=True).returncode == 0:
            return python
    pytest.fail("no Python with klayout.db (set PYTHON_EXE)")


@pytest.fixture(scope="module")
def check_module():
    spec = importlib.util.spec_from_file_location("check_antenna_strict", CHECK)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write_gds(python, path, shapes):
    made = subprocess.run([python, "-c", GDS_WRITER, str(path), json.dumps(shapes)], capture_output=True, text=True)
    assert made.returncode == 0, made.stderr
    return path


def run_check(gds, work, *extra, environment=None):
    result = subprocess.run([sys.executable, CHECK, str(gds), "--work", str(work), "--threads", "2",
                             "--timeout", "120", *extra],
                            capture_output=True, text=True, env=environment, timeout=300)
    return result.returncode, result.stdout + result.stderr


# STRICT READING
def test_gate_without_diode_fails(tmp_path, layout_python):
    gds = write_gds(layout_python, tmp_path / "bare.gds", GATE)
    code, output = run_check(gds, tmp_path / "work")
    assert code == 1, output
    assert "Ant.b_Metal1 at (0.500, 0.500) um, ratio 400.0 (limit 200)" in output
    assert "Ant.b_Metal1 1," in output
    assert "cannot judge" not in output


def test_diode_on_metal1_passes(tmp_path, layout_python):
    gds = write_gds(layout_python, tmp_path / "diode.gds", GATE + DIODE_ON_METAL1)
    code, output = run_check(gds, tmp_path / "work")
    assert code == 0, output
    assert "no item in" in output and "PASS" in output


def test_diode_joined_above_metal1_fails(tmp_path, layout_python, rule_decks, check_module):
    gds = write_gds(layout_python, tmp_path / "above.gds", GATE + DIODE_BY_METAL2)
    code, output = run_check(gds, tmp_path / "work")
    assert code == 1, output
    assert "Ant.b_Metal1 at (0.500, 0.500) um, ratio 400.0 (limit 200)" in output

    # The kit's own reading sees the diode on the whole net and passes the gate.
    report = tmp_path / "kit.lyrdb"
    kit = subprocess.run(["klayout", "-b", "-r", os.path.join(rule_decks, "antenna.drc"),
                          "-rd", f"input={gds}", "-rd", "topcell=westerly_trs", "-rd", f"report={report}",
                          "-rd", "threads=2"], capture_output=True, text=True, timeout=300)
    assert kit.returncode == 0, kit.stdout + kit.stderr
    assert check_module.read_report(str(report))["items"] == []


# DECK EDITS
def test_deck_equals_sed_edit(tmp_path, rule_decks, check_module):
    edited = tmp_path / "sed.drc"
    with open(edited, "w") as output:
        subprocess.run(["sed", "-e", 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; '
                        's/area(#{var})/area(d) > 0.16 ? 0 : &/',
                        "-e", f"s|^ *script_dir = .*|script_dir = '{rule_decks}'|",
                        os.path.join(rule_decks, "antenna.drc")], stdout=output, check=True)
    with open(os.path.join(rule_decks, "antenna.drc")) as deck:
        assert check_module.strict_deck(deck.read(), rule_decks) == edited.read_text()


@pytest.mark.parametrize("name, original, changed", [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", "area(d) >= 0.16 ? 1 : 0"),
    ("diode input", "{ var =>", "{var =>"),
    ("layer ratio", "area(#{var})", "area(#{var} )"),
])
def test_changed_kit_deck_fails(tmp_path, rule_decks, layout_python, name, original, changed):
    with open(os.path.join(rule_decks, "antenna.drc")) as deck:
        text = deck.read()
    assert text.count(original) == 1
    copy = tmp_path / "antenna.drc"
    copy.write_text(text.replace(original, changed))
    gds = write_gds(layout_python, tmp_path / "bare.gds", GATE)

    code, output = run_check(gds, tmp_path / "work", "--deck", str(copy))
    assert code == 1
    assert f"edit '{name}'" in output and "matched 0 lines" in output
    assert not (tmp_path / "work" / "klayout.log").exists()


# RUNS THAT CANNOT BE JUDGED
def test_missing_gds_fails(tmp_path):
    code, output = run_check(tmp_path / "absent.gds", tmp_path / "work")
    assert code == 1
    assert "no GDS at" in output and "FAIL" in output


def test_missing_top_cell_fails(tmp_path, layout_python):
    gds = write_gds(layout_python, tmp_path / "bare.gds", GATE)
    code, output = run_check(gds, tmp_path / "work", "--top", "other_block")
    assert code == 1
    assert "klayout exited with 1" in output


def test_missing_klayout_fails(tmp_path, layout_python):
    gds = write_gds(layout_python, tmp_path / "bare.gds", GATE)
    environment = dict(os.environ, PATH=str(tmp_path))
    code, output = run_check(gds, tmp_path / "work", environment=environment)
    assert code == 1
    assert "klayout is not on PATH" in output


EMPTY_REPORT = ("<report-database><top-cell>westerly_trs</top-cell>"
                "<categories/><cells/><items/></report-database>")


# Each stand-in for klayout leaves one fault for the check to find.
@pytest.mark.parametrize("body, message", [
    ('echo "t : Executing rule Ant.i"', "klayout wrote no report"),
    ('echo "t : Executing rule Ant.i"; printf "<report-database><items>" > "$report"', "cannot read the report"),
    (f"echo \"t : Executing rule Ant.h\"; echo '{EMPTY_REPORT}' > \"$report\"", "the deck's last step"),
    ("sleep 60", "time-out of 2.0 s"),
])
def test_faulty_run_fails(tmp_path, layout_python, body, message):
    tools = tmp_path / "bin"
    tools.mkdir()
    stand_in = tools / "klayout"
    stand_in.write_text("#!/bin/sh\n"
                        'for word in "$@"; do case "$word" in report=*) report="${word#report=}";; esac; done\n'
                        f"{body}\n")
    stand_in.chmod(0o755)
    environment = dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}")
    gds = write_gds(layout_python, tmp_path / "bare.gds", GATE)

    code, output = run_check(gds, tmp_path / "work", "--timeout", "2", environment=environment)
    assert code == 1
    assert message in output, output

