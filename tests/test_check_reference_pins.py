import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_reference_pins.py")
CORNERS = ["slow:slow_1p08V_125C", "fast:fast_1p32V_m40C"]

# Lines as OpenSTA's write_sdc gives them, bracketed names escaped inside braces.
LINES = """create_clock -name clk -period 8.3330 [get_ports {clk}]
set_input_delay 2.9000 -clock [get_clocks {clk}] -reference_pin [get_pins {g_lane\\[0\\].u_lane/x_q\\[3\\]$_DFF_P_/CLK}] -add_delay -max [get_ports {s_frame_tvalid}]
set_output_delay 7.5000 -clock [get_clocks {axil_clk}] -reference_pin [get_pins {u_regs/rdata_q\\[1\\]$_DFF_P_/CLK}] -add_delay -max [get_ports {s_axil_rvalid}]
"""


def write(folder, mode, corner, text):
    signoff, view = corner.split(":")[1], corner.split(":")[0]
    handoff = folder / "handoff"
    timing = folder / "signoff" / "timing" / mode / signoff
    handoff.mkdir(exist_ok=True)
    timing.mkdir(parents=True, exist_ok=True)
    (handoff / f"westerly_trs_{mode}_{view}.sdc").write_text(text)
    # Sign-off's own file names the pins with their brackets unescaped.
    (timing / "effective.sdc").write_text(LINES.replace("\\[", "[").replace("\\]", "]"))


def run(folder):
    result = subprocess.run([sys.executable, CHECK, "--handoff", str(folder / "handoff"),
                             "--signoff", str(folder / "signoff"), "--modes", "func", "--corners", *CORNERS],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_same_pins_pass(tmp_path):
    for corner in CORNERS:
        write(tmp_path, "func", corner, LINES)
    code, output = run(tmp_path)
    assert code == 0, output
    assert "check_reference_pins: PASS" in output
    assert "func slow clk: hand-off g_lane[0].u_lane/x_q[3]$_DFF_P_/CLK" in output


def test_other_register_fails(tmp_path):
    write(tmp_path, "func", CORNERS[0], LINES)
    write(tmp_path, "func", CORNERS[1], LINES.replace("x_q\\[3\\]", "x_q\\[4\\]"))
    code, output = run(tmp_path)
    assert code == 1, output
    assert "func fast clk:" in output and "DIFFERS" in output


def test_missing_clock_fails(tmp_path):
    write(tmp_path, "func", CORNERS[0], LINES)
    write(tmp_path, "func", CORNERS[1], "\n".join(LINES.splitlines()[:2]) + "\n")
    code, output = run(tmp_path)
    assert code == 1, output
    assert "axil_clk: hand-off none" in output


def test_no_reference_pin_fails(tmp_path):
    write(tmp_path, "func", CORNERS[0], LINES)
    write(tmp_path, "func", CORNERS[1], "set_input_delay 2.9 -clock [get_clocks {clk}] -max [get_ports {a}]\n")
    code, output = run(tmp_path)
    assert code != 0
    assert "no delay with a reference pin" in output


def test_missing_file_fails(tmp_path):
    write(tmp_path, "func", CORNERS[0], LINES)
    code, output = run(tmp_path)
    assert code != 0
    assert "no SDC" in output


def test_unread_line_fails(tmp_path):
    write(tmp_path, "func", CORNERS[0], LINES)
    write(tmp_path, "func", CORNERS[1], LINES + "set_input_delay 1 -reference_pin [get_pins {p/CLK}] x\n")
    code, output = run(tmp_path)
    assert code != 0
    assert "can't be read" in output
