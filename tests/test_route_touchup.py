import subprocess

from odb_tools import ROOT

SCRIPT = ROOT / "flow/scripts/route_touchup.tcl"

REPORT = """max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
g_bank[2].u_bank/u_macro/A_ADDR[8]      0.595200    0.950998   -0.355798 (VIOLATED)
u_dma/_2661_/A                          2.507400    2.798078   -0.290678 (VIOLATED)
"""


def parse(text, tmp_path):
    (tmp_path / "report.txt").write_text(text)
    (tmp_path / "parse.tcl").write_text(f"""
source {SCRIPT}
set channel [open {tmp_path / "report.txt"}]
set pins [report_violators [read $channel] max_slew [dict create]]
puts "PINS [join [dict keys $pins] {{, }}]"
""")
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(tmp_path / "parse.tcl")],
                          capture_output=True, text=True, timeout=120)


def test_report_parses(tmp_path):
    result = parse(REPORT, tmp_path)
    assert "PINS g_bank[2].u_bank/u_macro/A_ADDR[8], u_dma/_2661_/A" in result.stdout


def test_wrapped_line_stops(tmp_path):
    wrapped = REPORT.replace("u_dma/_2661_/A                          2.507400",
                             "u_dma/_2661_/A\n                          2.507400")
    result = parse(wrapped, tmp_path)
    assert "FLW-0975" in result.stdout + result.stderr
    assert "PINS" not in result.stdout
