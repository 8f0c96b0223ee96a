import json

import pytest

from odb_tools import ROOT, openroad_python

# A flop feeds an and2 directly and through two delay cells, so the and2's
# output and the capture's D see early and late arrivals about 1 ns apart.
TIMED = """
import json
import os
import sys

sys.path.insert(0, sys.argv[-3])
from openroad import Design, Tech
from eco_map import pin_arrivals

netlist, target = sys.argv[-2:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
tech = Tech()
tech.readLef(os.path.join(platform, "lef/sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "lef/sg13g2_stdcell.lef"))
tech.readLiberty(os.path.join(platform, "lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
design = Design(tech)
design.evalTclString(f"read_verilog {netlist}")
design.evalTclString("link_design early_late")
design.evalTclString("create_clock -name clk -period 8.333 [get_ports clk]")
design.evalTclString("set_input_delay 0.5 -clock clk [get_ports {d rst_n}]")
design.evalTclString("sta::find_timing")
block = design.getBlock()
figures = {}
for name in ("launch/Q", "merge/X", "capture/D", "idle/Y"):
    inst, pin = name.split("/")
    iterm = block.findInst(inst).findITerm(pin)
    figures[name] = {bound: pin_arrivals(design, iterm, bound) for bound in ("min", "max")}
json.dump(figures, open(target, "w"), indent=1)
"""


@pytest.fixture(scope="module")
def figures(tmp_path_factory):
    folder = tmp_path_factory.mktemp("arrivals")
    script = folder / "timed.py"
    script.write_text(TIMED)
    target = folder / "arrivals.json"
    done = openroad_python(script, ROOT / "flow/scripts", ROOT / "tests/early_late.v", target)
    assert done.returncode == 0 and target.exists(), done.stdout + done.stderr
    return json.loads(target.read_text())


@pytest.mark.parametrize("pin", ["merge/X", "capture/D"])
def test_early_arrival_takes_the_short_path(figures, pin):
    for edge in ("rise", "fall"):
        assert figures[pin]["max"][edge] - figures[pin]["min"][edge] > 0.5


def test_single_path_reads_one_figure(figures):
    assert figures["launch/Q"]["min"] == figures["launch/Q"]["max"]
    assert figures["launch/Q"]["min"]["rise"] > 0.1


def test_pin_without_a_path_reads_zero(figures):
    assert figures["idle/Y"] == {"min": {"rise": 0.0, "fall": 0.0}, "max": {"rise": 0.0, "fall": 0.0}}
