import os
import subprocess

from odb_tools import ROOT, edit_database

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


def test_unmatched_constraint_fails(placed, tmp_path):
    result = run_checks(placed, SDC + [CASES / "unmatched_port.sdc"], "func", tmp_path / "log")
    assert result.returncode != 0
    assert "constraint problem" in result.stdout and "no_such_port" in result.stdout


def test_unconstrained_endpoints_fail(placed, tmp_path):
    result = run_checks(placed, [CASES / "clocks_only.sdc"], "func", tmp_path / "log")
    assert result.returncode != 0
    assert "check_setup" in result.stdout


def test_unconnected_supply_fails(placed, tmp_path):
    broken = edit_database(placed, tmp_path / "supply.odb", """
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        for iterm in macro.getITerms():
            if iterm.getMTerm().getSigType() == "POWER":
                iterm.disconnect()
    """)
    result = run_checks(broken, SDC, "flow", tmp_path / "log")
    assert result.returncode != 0
    assert "supply pin" in result.stdout
