import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "ir_by_region.py"
CASE = ROOT / "tests" / "cases" / "ir_run"


def run(folder):
    result = subprocess.run([sys.executable, str(CHECK), str(folder)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def copy_case(tmp_path):
    folder = tmp_path / "run"
    shutil.copytree(CASE, folder)
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# GOOD RUN
def test_case_passes():
    code, output = run(CASE)
    assert code == 0, output
    assert "sign-off figure: 1.000% (12.00 mV)" in output
    assert "south quad          12.00    1.000" in output
    assert "ir_by_region: PASS" in output


# BAD RUNS
def test_drop_over_limit_in_one_region_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "ir" / "VSS.voltage.csv", "u_south_1,VSS,Metal1,300.0000,900.0000,0.007000",
         "u_south_1,VSS,Metal1,300.0000,900.0000,0.020000")
    edit(folder / "ir" / "VSS.log", "Worstcase IR drop: 1.15e-02 V", "Worstcase IR drop: 2.00e-02 V")
    code, output = run(folder)
    assert code == 1, output
    assert "MISS VSS drop in south quad 20.00 mV (1.667%) over 1.6%" in output
    assert "MISS VSS drop in overall" in output


def test_region_without_nodes_fails(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "ir" / "VDD.voltage.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "u_north" not in line))
    code, output = run(folder)
    assert code == 1, output
    assert "MISS north quad holds no VDD node" in output


# RUNS THAT CANNOT BE READ
def test_unreadable_line_cannot_run(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "ir" / "VDD.voltage.csv", "1.191000", "high")
    code, output = run(folder)
    assert code == 2, output
    assert "cannot read" in output


def test_missing_log_cannot_run(tmp_path):
    folder = copy_case(tmp_path)
    (folder / "ir" / "VSS.log").unlink()
    code, output = run(folder)
    assert code == 2, output
    assert "no IR log" in output


def test_file_and_log_disagreeing_cannot_run(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "ir" / "VDD.log", "Worstcase IR drop: 1.20e-02 V", "Worstcase IR drop: 1.40e-02 V")
    code, output = run(folder)
    assert code == 2, output
    assert "the log gives 14.00 mV" in output


def test_report_without_figure_cannot_run(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "report.json", '"ir_drop_pct": 1.0,', "")
    code, output = run(folder)
    assert code == 2, output
