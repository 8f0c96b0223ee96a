import json
import subprocess

import pytest

from odb_tools import BLOCK_START, ROOT, openroad_python, walk_chains

BUILD = BLOCK_START + """block.setDieArea(odb.Rect(0, 0, 400000, 400000))


def place(name, master, x, y):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setLocation(int(x * 1000), int(y * 1000))
    inst.setPlacementStatus("PLACED")
    return inst


def port(name, direction):
    net = odb.dbNet_create(block, name)
    odb.dbBTerm_create(net, name).setIoType(direction)
    return net


def net(name):
    return odb.dbNet_create(block, name)


clock = port("clk", "INPUT")
clock.setSigType("CLOCK")
reset = port("rst_n", "INPUT")
enable = port("scan_en", "INPUT")
low = net("low")
place("tie", "sg13g2_tielo", 0, 0).findITerm("L_LO").connect(low)

# CLOCK LEAVES
leaves = {}
for leaf, stages in spec["leaves"].items():
    source = clock
    for stage in range(stages):
        buffer = place(f"{leaf}_buffer_{stage}", "sg13g2_buf_4", 5 + 5 * stage, 390)
        buffer.findITerm("A").connect(source)
        source = net(leaf if stage == stages - 1 else f"{leaf}_stage_{stage}")
        source.setSigType("CLOCK")
        buffer.findITerm("X").connect(source)
    leaves[leaf] = source

# CHAINS
# Flops are created in the given order, or reversed, before any is wired.
created = [member for members in spec["chains"] for member in members]
if spec.get("reverse"):
    created.reverse()
insts = {member["name"]: place(member["name"], "sg13g2_sdfrbpq_1", member["x"], member["y"]) for member in created}
flops = {}
for chain, members in enumerate(spec["chains"]):
    scan_in = port(f"scan_in[{chain}]", "INPUT")
    scan_out = port(f"scan_out[{chain}]", "OUTPUT")
    buffer = place(f"scan_in_buffer_{chain}", "sg13g2_buf_2", 10 * chain, 0)
    buffer.findITerm("A").connect(scan_in)
    previous = net(f"scan_in_buffered_{chain}")
    buffer.findITerm("X").connect(previous)
    for member in members:
        flop = insts[member["name"]]
        flop.findITerm("CLK").connect(leaves[member["leaf"]])
        flop.findITerm("RESET_B").connect(reset)
        flop.findITerm("SCE").connect(enable)
        data = {"first": reset, "second": previous}.get(member.get("sync"), low)
        flop.findITerm("D").connect(data)
        if member.get("hold"):
            hold = place(member["name"] + "_hold", "sg13g2_dlygate4sd3_1", member["x"], member["y"] + 5)
            hold.findITerm("A").connect(previous)
            previous = net(member["name"] + "_held")
            hold.findITerm("X").connect(previous)
        flop.findITerm("SCD").connect(previous)
        previous = net(member["name"] + "_q")
        flop.findITerm("Q").connect(previous)
        flops[member["name"]] = previous
    buffer = place(f"scan_out_buffer_{chain}", "sg13g2_buf_1", 10 * chain + 200, 0)
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("X").connect(scan_out)

for name, source in spec.get("forks", {}).items():
    flop = place(name, "sg13g2_sdfrbpq_1", 300, 300)
    flop.findITerm("SCD").connect(flops[source])

odb.write_db(db, target)
"""

ORDER = """
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db {source}
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
source {script}
puts "TOTALS [order_scan_by_leaf {weight}]"
write_db {target}
"""


def flop(name, leaf, x, y, **options):
    return dict(name=name, leaf=leaf, x=x, y=y, **options)


def interleaved():
    """Chain 0 alternates between four leaves in two rows, with a hold cell on
    one shift path; chain 1 holds a reset synchronizer and ends on its own
    leaf."""
    chain = []
    for index in range(3):
        for leaf, x, y in (("leaf_a", 20, 20), ("leaf_b", 120, 20), ("leaf_c", 120, 120), ("leaf_d", 20, 120)):
            chain.append(flop(f"{leaf}_flop_{index}", leaf, x + 5 * index, y + 5 * index, hold=(leaf, index) == ("leaf_c", 1)))
    chain.insert(5, flop("spare_0_sdfrbpq_1", "leaf_c", 130, 125))
    synchronizer = [
        flop("flop_e_0", "leaf_e", 200, 200),
        flop("flop_f_0", "leaf_f", 300, 200),
        flop("u_clkrst/u_core_sync/stage_0", "leaf_f", 310, 210, sync="first"),
        flop("u_clkrst/u_core_sync/stage_1", "leaf_e", 210, 210, sync="second"),
        flop("flop_f_1", "leaf_f", 305, 205),
        flop("flop_e_1", "leaf_e", 205, 205),
        flop("flop_g_0", "leaf_g", 250, 300),
    ]
    leaves = {name: 1 for name in ("leaf_a", "leaf_b", "leaf_c", "leaf_d", "leaf_e", "leaf_f", "leaf_g")}
    return {"leaves": leaves, "chains": [chain, synchronizer]}


def climbing():
    """Four leaves in a line at 20 um steps. The second and the last are four
    buffers deeper in the tree than the others."""
    chain = []
    for leaf, x in (("early_start", 20), ("late_middle", 40), ("early_middle", 60), ("late_end", 80)):
        chain += [flop(f"{leaf}_{index}", leaf, x, 50 + 5 * index) for index in range(2)]
    leaves = {"early_start": 1, "late_middle": 5, "early_middle": 1, "late_end": 5}
    return {"leaves": leaves, "chains": [chain]}


def spread_spares():
    """One spare flop beside each end of the chain and a string of three in a
    channel to the north, all on a leaf of their own."""
    chain = [
        flop("west_0", "leaf_west", 20, 20),
        flop("spare_1_sdfrbpq_1", "leaf_spare", 50, 40),
        flop("middle_0", "leaf_middle", 200, 60),
        flop("west_1", "leaf_west", 25, 40),
        flop("spare_3_sdfrbpq_1", "leaf_spare", 200, 200),
        flop("east_0", "leaf_east", 360, 20),
        flop("spare_5_sdfrbpq_1", "leaf_spare", 200, 280),
        flop("west_2", "leaf_west", 30, 60),
        flop("spare_2_sdfrbpq_1", "leaf_spare", 350, 40),
        flop("middle_1", "leaf_middle", 210, 60),
        flop("east_1", "leaf_east", 370, 40),
        flop("spare_4_sdfrbpq_1", "leaf_spare", 200, 240),
        flop("east_2", "leaf_east", 380, 60),
    ]
    leaves = {name: 1 for name in ("leaf_west", "leaf_middle", "leaf_east", "leaf_spare")}
    return {"leaves": leaves, "chains": [chain]}


def run_order(tmp_path, spec, weight=0):
    spec_file = tmp_path / "spec.json"
    spec_file.write_text(json.dumps(spec))
    builder = tmp_path / "build.py"
    builder.write_text(BUILD)
    made = openroad_python(builder, spec_file, tmp_path / "before.odb")
    assert made.returncode == 0, made.stdout + made.stderr
    runner = tmp_path / "order.tcl"
    runner.write_text(ORDER.format(source=tmp_path / "before.odb", target=tmp_path / "after.odb",
                                   script=ROOT / "flow/scripts/scan_leaf_order.tcl", weight=weight))
    ordered = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(runner)],
                             cwd=ROOT, capture_output=True, text=True, timeout=300)
    return ordered


def walk(tmp_path, database):
    return walk_chains(tmp_path, database, tmp_path / (database.stem + ".json"))


def leaf_changes(flops):
    return sum(1 for before, after in zip(flops, flops[1:]) if before[1] != after[1])


@pytest.fixture(scope="module")
def interleaved_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("interleaved")
    ordered = run_order(folder, interleaved())
    assert ordered.returncode == 0, ordered.stdout + ordered.stderr
    return walk(folder, folder / "before.odb"), walk(folder, folder / "after.odb"), ordered.stdout


def test_members_ends_and_ports_kept(interleaved_run):
    before, after, _ = interleaved_run
    for old, new in zip(before["chains"], after["chains"]):
        assert new["end"] == old["end"]
        assert sorted(new["flops"]) == sorted(old["flops"])
        assert new["flops"][0] == old["flops"][0]
        assert new["flops"][-1] == old["flops"][-1]
    assert "spare_0_sdfrbpq_1" in [name for name, _ in after["chains"][0]["flops"]]


def test_each_leaf_is_visited_once(interleaved_run):
    before, after, log = interleaved_run
    flops = after["chains"][0]["flops"]
    assert leaf_changes(before["chains"][0]["flops"]) == 12
    assert leaf_changes(flops) == len({leaf for _, leaf in flops}) - 1 == 3
    assert "12 leaf changes before and 3 after" in log


def test_leaves_in_placement_order(interleaved_run):
    _, after, _ = interleaved_run
    visits = [leaf for index, (_, leaf) in enumerate(after["chains"][0]["flops"])
              if index == 0 or after["chains"][0]["flops"][index - 1][1] != leaf]
    # The chain starts on leaf_a and ends on leaf_d, so leaf_b comes next to leaf_a.
    assert visits == ["leaf_a", "leaf_b", "leaf_c", "leaf_d"]


def test_old_hold_cell_dropped(interleaved_run):
    before, after, _ = interleaved_run
    assert "leaf_c_flop_1_hold" in before["insts"]
    assert "leaf_c_flop_1_hold" not in after["insts"]
    assert len(after["insts"]) == len(before["insts"]) - 1


def test_synchronizer_stays_ahead_of_its_second_stage(interleaved_run):
    _, after, _ = interleaved_run
    names = [name for name, _ in after["chains"][1]["flops"]]
    first = names.index("u_clkrst/u_core_sync/stage_0")
    assert names[first + 1] == "u_clkrst/u_core_sync/stage_1"
    assert names[-1] != "u_clkrst/u_core_sync/stage_0"


def test_later_leaf_is_not_entered_from_an_earlier_one(tmp_path):
    (tmp_path / "near").mkdir()
    (tmp_path / "skew").mkdir()
    near = run_order(tmp_path / "near", climbing(), weight=0)
    skew = run_order(tmp_path / "skew", climbing(), weight=2000)
    assert near.returncode == 0 and skew.returncode == 0, near.stdout + skew.stdout + skew.stderr
    visits = {}
    for name in ("near", "skew"):
        flops = walk(tmp_path / name, tmp_path / name / "after.odb")["chains"][0]["flops"]
        visits[name] = [leaf for index, (_, leaf) in enumerate(flops) if index == 0 or flops[index - 1][1] != leaf]
    assert visits["near"] == ["early_start", "late_middle", "early_middle", "late_end"]
    assert visits["skew"] == ["early_start", "early_middle", "late_middle", "late_end"]


def test_forked_chain_stops(tmp_path):
    spec = interleaved()
    spec["forks"] = {"stray": "leaf_b_flop_0"}
    ordered = run_order(tmp_path, spec)
    assert ordered.returncode != 0
    assert "FLW-0943" in ordered.stdout + ordered.stderr


@pytest.fixture(scope="module")
def spare_run(tmp_path_factory):
    folder = tmp_path_factory.mktemp("spares")
    ordered = run_order(folder, spread_spares())
    assert ordered.returncode == 0, ordered.stdout + ordered.stderr
    return walk(folder, folder / "before.odb"), walk(folder, folder / "after.odb")


def scan_net_lengths(walked):
    """Distance from each spare flop to the flop after it, in um."""
    names = [name for name, _ in walked["chains"][0]["flops"]]
    places = walked["places"]
    return {name: abs(places[name][0] - places[after][0]) + abs(places[name][1] - places[after][1])
            for name, after in zip(names, names[1:]) if name.startswith("spare_")}


def test_spare_flops_drive_near_scan_inputs(spare_run):
    # Grouped by leaf, spare_1 or spare_2 would drive a flop at least 300 um
    # away, past the ECO mapping's antenna reach of 174 um for a scan input.
    _, after = spare_run
    assert scan_net_lengths(after) == {
        "spare_1_sdfrbpq_1": 25, "spare_2_sdfrbpq_1": 20,
        "spare_3_sdfrbpq_1": 140, "spare_4_sdfrbpq_1": 40, "spare_5_sdfrbpq_1": 40}


def test_spare_string_goes_in_front_of_its_unit(spare_run):
    _, after = spare_run
    names = [name for name, _ in after["chains"][0]["flops"]]
    middle = names.index("middle_0")
    assert names[middle - 3:middle] == ["spare_5_sdfrbpq_1", "spare_4_sdfrbpq_1", "spare_3_sdfrbpq_1"]
    assert names[names.index("west_1") - 1] == "spare_1_sdfrbpq_1"
    assert names[names.index("east_1") - 1] == "spare_2_sdfrbpq_1"


def test_spare_run_keeps_members_and_ends(spare_run):
    before, after = spare_run
    old, new = before["chains"][0], after["chains"][0]
    assert new["end"] == old["end"] == "scan_out[0]"
    assert sorted(new["flops"]) == sorted(old["flops"])
    assert new["flops"][0] == old["flops"][0] and new["flops"][-1] == old["flops"][-1]
    assert leaf_changes([flop for flop in new["flops"] if flop[1] != "leaf_spare"]) == 2


def test_order_does_not_follow_creation(tmp_path):
    (tmp_path / "given").mkdir()
    (tmp_path / "reversed").mkdir()
    orders = {}
    for name, spec in (("given", spread_spares()), ("reversed", dict(spread_spares(), reverse=True))):
        ordered = run_order(tmp_path / name, spec)
        assert ordered.returncode == 0, ordered.stdout + ordered.stderr
        orders[name] = walk(tmp_path / name, tmp_path / name / "after.odb")["chains"][0]["flops"]
    assert orders["given"] == orders["reversed"]
