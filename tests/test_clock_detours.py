"""Detour check of the clock distribution at global route (clock_detours.tcl).

The measures are plain Tcl, so each case sources the script in tclsh with
points and guide boxes in database units.
"""
import subprocess

from odb_tools import ROOT


def tcl(body):
    script = f"source {ROOT / 'flow/scripts/clock_detours.tcl'}\n{body}\n"
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stderr
    return done.stdout.split()


def spread(points):
    return int(tcl("puts [spanning_length {" + " ".join("{%d %d}" % point for point in points) + "}]")[0])


def guide(boxes):
    return int(tcl("puts [guide_run_length {" + " ".join("{%d %d %d %d}" % box for box in boxes) + "}]")[0])


def test_spread_of_two_pins_is_their_distance():
    assert spread([(0, 0), (300, 400)]) == 700


def test_spread_joins_each_pin_once():
    assert spread([(0, 0), (100, 0), (100, 100), (0, 100)]) == 300
    assert spread([(0, 0), (0, 0)]) == 0
    assert spread([(5, 5)]) == 0


def test_guide_counts_the_run_of_each_box():
    # An L of two boxes, each one cell (10) wide
    assert guide([(0, 0, 510, 10), (500, 0, 510, 310)]) == 500 + 300
    assert guide([(0, 0, 10, 10)]) == 0


def test_detour_round_a_stack_is_over_the_limit():
    # Release 1.1: clock_repeater_32 spread 410 um, guide 1,606 um
    pins = [(0, 0), (410_000, 0)]
    boxes = [(0, 0, 7_200, 600_000), (0, 592_800, 410_000, 600_000), (402_800, 0, 410_000, 600_000)]
    excess = (guide(boxes) - spread(pins)) / 1000
    assert excess > 380


def test_distribution_names():
    words = tcl("foreach name {clk axil_clk clock_core_tile_net_3 clock_axil_tap_net_2 clock_repeater_7_net30805 "
                "axil_clk_delay_4_net clock_local_12_net cts_sram_net_1 data_net} {puts [distribution_net $name]}")
    assert words == ["1", "1", "1", "1", "1", "1", "0", "0", "0"]
