import re

import pytest

from odb_tools import ROOT, edit_database, openroad_python

CONFIG = ROOT / "flow/config.mk"

KEEPOUT = """
    keepout = None
    for line in open("flow/config.mk"):
        if line.startswith("export KEEPOUT ="):
            keepout = [int(float(value) * dbu) for value in line.split("=")[1].split()]
"""

BREAKS = {
    "utilization": """
        rows = list(block.getRows())
        for row in rows[: len(rows) // 2]:
            odb.dbRow.destroy(row)
    """,
    "keepout": """
        x0, y0, x1, y1 = keepout
        cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock())
        cell.setLocation((x0 + x1) // 2, (y0 + y1) // 2)
    """,
    "pins": """
        bterm = block.findBTerm("s_frame_tvalid")
        pin = bterm.getBPins()[0]
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        height = box.yMax() - box.yMin()
        width = box.xMax() - box.xMin()
        odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, 0, 40 * dbu, width, 40 * dbu + height)
        pin.setPlacementStatus("FIRM")
    """,
    "macros": """
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        x, y = macro.getLocation()
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R180")
        macro.setLocation(x, y)
        macro.setPlacementStatus("FIRM")
    """,
    "chains": """
        buffer = block.findInst("scan_in_buffer_0")
        load = next(term for term in buffer.findITerm("X").getNet().getITerms() if term.getMTerm().getName() == "SCD")
        load.getInst().findITerm("SCD").disconnect()
    """,
}


# Lane 1's set 0 D macro 40 um up leaves a 60 um quad channel, which is as
# deep as a map channel but short of the quad's 100 um.
SHALLOW_QUAD_CHANNEL = """
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock()
                     and inst.getName().replace(chr(92), "") == "g_lane[1].g_set[0].u_acc/u_d/u_macro")
        x, y = macro.getLocation()
        macro.setPlacementStatus("PLACED")
        macro.setLocation(x, y + 40 * dbu)
        macro.setPlacementStatus("FIRM")
"""


def check(database, config, *options):
    return openroad_python(ROOT / "scripts/check_floorplan.py", "--config", config,
                           "--database", database, *options, timeout=1200)


def test_placed_database_passes(placed):
    result = check(placed, CONFIG)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("part", sorted(BREAKS))
def test_broken_database_fails(placed, part, tmp_path):
    broken = edit_database(placed, tmp_path / f"{part}.odb", KEEPOUT, BREAKS[part])
    result = check(broken, CONFIG, "--only", part)
    assert result.returncode != 0, result.stdout
    assert f"FAIL {part}" in result.stdout


def test_final_stage_takes_final_bounds(placed, tmp_path):
    # Rows are removed until the overall figure lies near 48%, between the
    # placed and the final bound.
    measured = check(placed, CONFIG, "--only", "utilization").stdout
    overall = float(re.search(r"overall ([0-9.]+)%", measured).group(1))
    step = round(1 / (1 - overall / 48.0))
    grown = edit_database(placed, tmp_path / "grown.odb", f"""
        for row in list(block.getRows())[::{step}]:
            odb.dbRow.destroy(row)
    """)
    placed_result = check(grown, CONFIG, "--only", "utilization")
    assert placed_result.returncode != 0, placed_result.stdout
    assert "FAIL utilization: placed" in placed_result.stdout
    final_result = check(grown, CONFIG, "--only", "utilization", "--stage", "final")
    assert final_result.returncode == 0, final_result.stdout + final_result.stderr
    assert "PASS utilization: final" in final_result.stdout


def test_final_stage_fails_over_final_bound(placed, tmp_path):
    broken = edit_database(placed, tmp_path / "crowded.odb", KEEPOUT, BREAKS["utilization"])
    result = check(broken, CONFIG, "--only", "utilization", "--stage", "final")
    assert result.returncode != 0, result.stdout
    assert "outside 35% to 52%" in result.stdout


def test_hold_buffer_on_a_chain_passes(placed, tmp_path):
    held = edit_database(placed, tmp_path / "held.odb", """
        buffer = block.findInst("scan_in_buffer_0")
        first = next(term for term in buffer.findITerm("X").getNet().getITerms() if term.getMTerm().getName() == "SCD")
        output = first.getInst().findITerm("Q").getNet()
        second = next(term for term in output.getITerms() if term.getMTerm().getName() == "SCD")
        hold = odb.dbInst_create(block, db.findMaster("sg13g2_dlygate4sd3_1"), "hold_scan_0")
        delayed = odb.dbNet_create(block, "hold_scan_0_x")
        hold.findITerm("A").connect(output)
        hold.findITerm("X").connect(delayed)
        second.connect(delayed)
    """)
    result = check(held, CONFIG, "--only", "chains")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS chains" in result.stdout


def test_chain_without_scan_out_fails(placed, tmp_path):
    open_end = edit_database(placed, tmp_path / "open_end.odb", """
        block.findBTerm("scan_out[0]").disconnect()
    """)
    result = check(open_end, CONFIG, "--only", "chains")
    assert result.returncode != 0, result.stdout
    assert "chain 0 does not reach scan_out[0]" in result.stdout


def test_broken_settings_fail(placed, tmp_path):
    config = tmp_path / "config.mk"
    config.write_text(CONFIG.read_text().replace(
        "export MAX_ROUTING_LAYER = TopMetal1", "export MAX_ROUTING_LAYER = TopMetal2"))
    result = check(placed, config, "--only", "layers")
    assert result.returncode != 0, result.stdout
    assert "FAIL layers" in result.stdout


def test_shallow_quad_channel_fails(placed, tmp_path):
    broken = edit_database(placed, tmp_path / "quad_channel.odb", KEEPOUT, SHALLOW_QUAD_CHANNEL)
    result = check(broken, CONFIG, "--only", "macros")
    assert result.returncode != 0, result.stdout
    assert "has its pins against" in result.stdout
