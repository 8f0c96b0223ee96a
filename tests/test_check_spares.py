import sys
import types

import pytest

from odb_tools import ROOT, edit_database, openroad_python

LOGIC_NET = """
    def logic_net():
        gate = odb.dbInst_create(block, db.findMaster("sg13g2_nand2_1"), "logic_gate")
        gate.setLocation(400 * dbu, 20 * dbu)
        gate.setPlacementStatus("PLACED")
        net = odb.dbNet_create(block, "logic_net")
        gate.findITerm("Y").connect(net)
        return net
"""

TAKE_GATE = """
    net = odb.dbNet_create(block, "stolen")
    block.findInst("spare_1_nand2_1").findITerm("Y").connect(net)
    block.findInst("logic_0").findITerm("D").connect(net)
"""

BREAKS = {
    "has no group within": """
        for inst in list(block.getInsts()):
            if inst.getName().startswith("spare_") and inst.getBBox().yMin() < 160 * dbu \\
                    and 250 * dbu < inst.getBBox().xMin() < 700 * dbu:
                odb.dbInst.destroy(inst)
    """,
    "group 0 has no spare XOR2": """
        odb.dbInst.destroy(block.findInst("spare_0_xor2_1"))
    """,
    "1 spare cells in use, more than 0: spare_2_sdfrbpq_1": """
        block.findInst("spare_2_sdfrbpq_1").findITerm("D").connect(logic_net())
    """,
    "spare_2_sdfrbpq_1: CLK is not on the clk clock": """
        block.findInst("spare_2_sdfrbpq_1").findITerm("CLK").connect(logic_net())
    """,
    "spare_2_sdfrbpq_1: RESET_B is not on core_rst_n": """
        block.findInst("spare_2_sdfrbpq_1").findITerm("RESET_B").connect(block.findNet("rst_n"))
    """,
    "spare_5_sdfrbpq_1: it is on no scan chain": """
        skipped = block.findInst("spare_5_sdfrbpq_1").findITerm("SCD")
        block.findInst("spare_6_sdfrbpq_1").findITerm("SCD").connect(skipped.getNet())
        skipped.connect(block.findNet("spare_5_low_0"))
    """,
    "1 spare cells in use, more than 0: spare_1_nand2_1": TAKE_GATE,
    "spare_1_inv_1: A is not tied": """
        block.findInst("spare_1_inv_1").findITerm("A").connect(block.findNet("clk"))
    """,
}


def check(database, *options):
    return openroad_python(ROOT / "scripts/check_spares.py", *options, database)


def edited(small_block, tmp_path, edit):
    return edit_database(small_block / "small.odb", tmp_path / "edited.odb", LOGIC_NET, edit)


def test_small_block_passes(small_block):
    result = check(small_block / "small.odb")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_spares: PASS" in result.stdout
    assert "um from a second free group (for information)" in result.stdout


@pytest.mark.parametrize("miss", sorted(BREAKS))
def test_broken_block_fails(small_block, miss, tmp_path):
    result = check(edited(small_block, tmp_path, BREAKS[miss]))
    assert result.returncode != 0, result.stdout
    assert "check_spares: FAIL" in result.stdout
    assert any(line.startswith("MISS") and miss in line for line in result.stdout.splitlines()), result.stdout


def test_cells_that_a_change_takes_are_allowed(small_block, tmp_path):
    # The group that lends the gate no longer counts for coverage, which
    # leaves a 117.5 um gap in this small block, hence the wider radius.
    result = check(edited(small_block, tmp_path, TAKE_GATE), "--used-max", "1", "--radius", "150")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "free 28, cells in use 1: spare_1_nand2_1" in result.stdout


def test_groups_in_use_do_not_cover_rows(small_block, tmp_path):
    take_group = """
    for number in range(1000):
        flop = block.findInst(f"spare_{number}_sdfrbpq_1")
        if flop is not None:
            flop.findITerm("D").connect(odb.dbNet_create(block, f"taken_{number}"))
"""
    result = check(edited(small_block, tmp_path, take_group), "--used-max", "1000")
    assert result.returncode != 0, result.stdout
    assert "free 0" in result.stdout, result.stdout
    assert "MISS no free spare group to cover the rows" in result.stdout, result.stdout


def test_unreadable_database_fails(tmp_path):
    junk = tmp_path / "junk.odb"
    junk.write_text("not a database\n")
    for database in (junk, tmp_path / "missing.odb"):
        result = check(database)
        assert result.returncode != 0, result.stdout
        assert "check_spares: PASS" not in result.stdout


# ROW COVER
# One row line from 0 to 400 with a group of one cell at each end

@pytest.fixture(scope="module")
def spares():
    sys.modules.setdefault("odb", types.ModuleType("odb"))
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_spares
    return check_spares


ROW = [(0, 0, 400, 0)]
ENDS = {"west": [(0, 0, 10, 0)], "east": [(390, 0, 400, 0)]}


def test_second_group_is_the_far_end(spares):
    assert spares.depth_radius(ROW, ENDS, 100, 1) == pytest.approx(190, abs=0.1)
    assert spares.depth_radius(ROW, ENDS, 100, 2) == pytest.approx(390, abs=0.1)
    assert not spares.RowCover(ROW, ENDS, 391).gaps(2)
    assert spares.RowCover(ROW, ENDS, 389).gaps(2) == [(0, 0), (0, 0), (0, 0)]


def test_one_group_counts_once_however_spread(spares):
    spread = {"both": ENDS["west"] + ENDS["east"]}
    assert not spares.RowCover(ROW, spread, 200).gaps(1)
    assert spares.RowCover(ROW, spread, 1000).gaps(2)


def test_group_whose_loss_opens_a_gap_is_told(spares):
    groups = dict(ENDS, middle=[(195, 0, 205, 0)])
    cover = spares.RowCover(ROW, groups, 120)
    assert not cover.gaps()
    assert not cover.keeps_cover("middle") and not cover.keeps_cover("west")
    assert cover.gaps(lost={"middle"}) == [(130, 0), (130, 0), (130, 0)]
    wide = spares.RowCover(ROW, groups, 250)
    assert wide.keeps_cover("middle") and wide.keeps_cover("west")
    assert not wide.keeps_cover("west", lost={"middle"})
