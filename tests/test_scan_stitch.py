import json
import os
import subprocess

import pytest

from odb_tools import BLOCK_START, ROOT, openroad_python, walk_chains

REACH = 174

BUILD = BLOCK_START + """block.setDieArea(odb.Rect(0, 0, 600000, 800000))
block.setCoreArea(odb.Rect(10000, 10000, 590000, 790000))


def port(name, direction):
    net = odb.dbNet_create(block, name)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType(direction)
    return bterm


def pin(bterm, x):
    bpin = odb.dbBPin_create(bterm)
    layer = db.getTech().findLayer("Metal2")
    odb.dbBox_create(bpin, layer, int(x * 1000), 0, int(x * 1000) + 200, 200)
    bpin.setPlacementStatus("PLACED")


clocks = {name: port(name, "INPUT").getNet() for name in ("clk", "axil_clk")}
reset = port("rst_n", "INPUT").getNet()
enable = port("scan_en", "INPUT").getNet()
for chain in range(spec["chains"]):
    pin(port(f"scan_in[{chain}]", "INPUT"), 100 + 20 * chain)
    pin(port(f"scan_out[{chain}]", "OUTPUT"), 400 + 20 * chain)

flops = {}
for flop in spec["flops"]:
    inst = odb.dbInst_create(block, db.findMaster("sg13g2_sdfrbpq_1"), flop["name"])
    inst.setLocation(int(flop["x"] * 1000), int(flop["y"] * 1000))
    inst.setPlacementStatus("PLACED")
    inst.findITerm("CLK").connect(clocks[flop["clock"]])
    inst.findITerm("RESET_B").connect(reset)
    inst.findITerm("SCE").connect(enable)
    flops[flop["name"]] = inst
for flop in spec["flops"]:
    if flop.get("after"):
        net = odb.dbNet_create(block, flop["after"] + "_q")
        flops[flop["after"]].findITerm("Q").connect(net)
        flops[flop["name"]].findITerm("D").connect(net)
    elif flop.get("sync"):
        flops[flop["name"]].findITerm("D").connect(reset)

odb.write_db(db, target)
"""

STITCH = """
read_db {source}
source {script}
write_db {target}
"""

def flop(name, x, y, clock="clk", **options):
    return dict(name=name, x=x, y=y, clock=clock, **options)


def strips_with_spares():
    """Two clk chains, one axil_clk chain and a reset synchronizer. The clk
    flops stand in a grid with a hole in the northeast, and an equal cut of
    every clk flop by x falls exactly between the columns at 240 and 280 um.
    Spare flops lie below the south corners of the strips, where the
    serpentine starts and ends, and in the hole just east of that cut, where
    only flops of the west strip are within reach."""
    flops = []
    for x in range(40, 201, 40):
        flops += [flop(f"logic_{x}_{y}", x, y) for y in range(240, 721, 80)]
    for x in range(240, 561, 40):
        flops += [flop(f"logic_{x}_{y}", x, y) for y in range(240, 401, 40)]
    flops += [
        flop("u_clkrst/u_core_sync/stage_0", 64, 300, sync=True),
        flop("u_clkrst/u_core_sync/stage_1", 72, 310, after="u_clkrst/u_core_sync/stage_0"),
        flop("spare_0_sdfrbpq_1", 30, 20),
        flop("spare_1_sdfrbpq_1", 30, 120),
        flop("spare_2_sdfrbpq_1", 570, 20),
        flop("spare_3_sdfrbpq_1", 570, 120),
        flop("spare_4_sdfrbpq_1", 290, 600),
        flop("spare_5_sdfrbpq_1", 300, 700),
    ]
    flops += [flop(f"u_regs/flop_{index}", 20 + 16 * index, 160, clock="axil_clk") for index in range(5)]
    return {"chains": 3, "flops": flops}


def run_stitch(folder, spec, script=ROOT / "flow/scripts/scan_stitch.tcl"):
    spec_file = folder / "spec.json"
    spec_file.write_text(json.dumps(spec))
    builder = folder / "build.py"
    builder.write_text(BUILD)
    made = openroad_python(builder, spec_file, folder / "before.odb")
    assert made.returncode == 0, made.stdout + made.stderr
    runner = folder / "stitch.tcl"
    runner.write_text(STITCH.format(source=folder / "before.odb", target=folder / "after.odb", script=script))
    stitched = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(runner)],
                              cwd=ROOT, capture_output=True, text=True, timeout=300,
                              env={**os.environ, "SCAN_CHAINS_CLK": str(spec["chains"] - 1)})
    assert stitched.returncode == 0, stitched.stdout + stitched.stderr
    walked = walk_chains(folder, folder / "after.odb", folder / "after.json")
    for chain in walked["chains"]:
        chain["flops"] = [name for name, _ in chain["flops"]]
    return walked


def is_spare(name):
    return name.startswith("spare_")


def distance(places, first, second):
    return abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])


@pytest.fixture(scope="module")
def stitched(tmp_path_factory):
    return run_stitch(tmp_path_factory.mktemp("stitch"), strips_with_spares())


def test_no_chain_starts_or_ends_on_a_spare(stitched):
    ends = [(chain["flops"][0], chain["flops"][-1]) for chain in stitched["chains"]]
    assert not [name for pair in ends for name in pair if is_spare(name)], ends


def test_each_spare_reaches_a_flop_of_its_own_chain(stitched):
    # The reorder by leaf strings a spare to a flop after the first of its own
    # chain, through other spares of that chain, in hops within reach.
    places = stitched["places"]
    stranded = []
    for chain in stitched["chains"]:
        flops = chain["flops"]
        reached = [name for name in flops[1:] if not is_spare(name)]
        waiting = [name for name in flops if is_spare(name)]
        while True:
            linked = [name for name in waiting if any(distance(places, name, other) <= REACH for other in reached)]
            if not linked:
                break
            reached += linked
            waiting = [name for name in waiting if name not in linked]
        stranded += waiting
    assert not stranded


def test_chain_rules_kept(stitched):
    chains = stitched["chains"]
    spec = strips_with_spares()
    clock_of = {flop["name"]: flop["clock"] for flop in spec["flops"]}
    assert [chain["end"] for chain in chains] == ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
    members = sorted(name for chain in chains for name in chain["flops"])
    assert members == sorted(clock_of)
    assert [{clock_of[name] for name in chain["flops"]} for chain in chains] == [{"clk"}, {"clk"}, {"axil_clk"}]
    lengths = [len(chain["flops"]) for chain in chains[:2]]
    assert max(lengths) - min(lengths) <= 8
    flops = [name for chain in chains for name in chain["flops"]]
    first = flops.index("u_clkrst/u_core_sync/stage_0")
    assert flops[first + 1] == "u_clkrst/u_core_sync/stage_1"


def test_chain_ends_near_the_south_edge(stitched):
    # The lowest grid row is at 240 um, and the spares below it end no chain.
    places = stitched["places"]
    for chain in stitched["chains"][:2]:
        for name in (chain["flops"][0], chain["flops"][-1]):
            assert places[name][1] <= 440, name


def test_order_is_repeatable(stitched, tmp_path):
    again = run_stitch(tmp_path, strips_with_spares())
    assert [chain["flops"] for chain in again["chains"]] == [chain["flops"] for chain in stitched["chains"]]
