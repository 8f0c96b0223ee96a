"""The CI checks fail on a constraint that matches nothing, on unconstrained
endpoints and on a supply pin taken off its net."""

import os
import pathlib
import subprocess
import textwrap

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
DATABASE = ROOT / "build/flow/results/ihp-sg13g2/westerly_trs/base/3_3_place_gp.odb"
SDC = [ROOT / "flow/constraints/westerly_trs.sdc", ROOT / "flow/constraints/westerly_trs_scan.sdc"]
CASES = ROOT / "tests/cases"


def run_checks(database, sdc, mode, log):
    environment = dict(os.environ, CI_MODE=mode, CI_DATABASE=str(database),
                       CI_SDC=" ".join(map(str, sdc)),
                       PLATFORM_DIR=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2")
    with open(log, "w") as output:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                        str(ROOT / "flow/scripts/ci_checks.tcl")],
                       cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1200)
    return subprocess.run(["python3", str(ROOT / "flow/scripts/ci_log_check.py"), str(log)],
                          capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed():
    if not DATABASE.exists():
        pytest.fail(f"{DATABASE} is missing: run make global_place first")
    return DATABASE


def test_unmatched_constraint_fails(placed, tmp_path):
    result = run_checks(placed, SDC + [CASES / "unmatched_port.sdc"], "func", tmp_path / "log")
    assert result.returncode != 0
    assert "constraint problem" in result.stdout and "no_such_port" in result.stdout


def test_unconstrained_endpoints_fail(placed, tmp_path):
    result = run_checks(placed, [CASES / "clocks_only.sdc"], "func", tmp_path / "log")
    assert result.returncode != 0
    assert "check_setup" in result.stdout


def test_unconnected_supply_fails(placed, tmp_path):
    broken = tmp_path / "supply.odb"
    breaker = tmp_path / "break.py"
    breaker.write_text(textwrap.dedent("""
        import sys
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, sys.argv[-2])
        block = db.getChip().getBlock()
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        for iterm in macro.getITerms():
            if iterm.getMTerm().getSigType() == "POWER":
                iterm.disconnect()
        odb.write_db(db, sys.argv[-1])
    """))
    made = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(breaker), "--",
                           str(placed), str(broken)], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)
    assert made.returncode == 0 and broken.exists(), made.stdout + made.stderr
    result = run_checks(broken, SDC, "flow", tmp_path / "log")
    assert result.returncode != 0
    assert "supply pin" in result.stdout
