import pytest

from odb_tools import ROOT, edit_database, openroad_python

BREAKS = {
    "overall utilization": """
        for row in list(block.getRows()):
            if row.getBBox().yMin() > 360 * dbu:
                odb.dbRow.destroy(row)
    """,
    "bottom strip utilization": """
        for number, row in enumerate(block.getRows()):
            box = row.getBBox()
            if box.yMin() < 150 * dbu:
                for x in range(box.xMin(), box.xMax() - 60 * dbu, 100 * dbu):
                    inst = odb.dbInst_create(block, db.findMaster("sg13g2_sdfrbpq_1"), f"extra_{number}_{x}")
                    inst.setLocation(x + 40 * dbu, box.yMin())
                    inst.setPlacementStatus("PLACED")
    """,
    "of the rows, under": """
        decaps = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_decap_8"]
        for inst in decaps[: 3 * len(decaps) // 4]:
            odb.dbInst.destroy(inst)
    """,
    "decap cells in the channel": """
        decap = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_decap_8")
        decap.setLocation(400 * dbu, 440 * dbu)
    """,
    "decap cells in the channel under upper_macro, such as FILLER_channel": """
        filler = odb.dbInst_create(block, db.findMaster("sg13g2_decap_4"), "FILLER_channel")
        filler.setLocation(500 * dbu, 440 * dbu)
        filler.setPlacementStatus("PLACED")
    """,
}

# Filler, and decap that the filler step placed, stay out of the utilization.
FILL = """
    for number, row in enumerate(block.getRows()):
        box = row.getBBox()
        for x in range(box.xMin() + 40 * dbu, box.xMax() - 10 * dbu, 50 * dbu):
            channel = 390 * dbu < box.yMin() < 490 * dbu and 90 * dbu < x < 790 * dbu
            for index, master in enumerate(("sg13g2_fill_8",) if channel else ("sg13g2_fill_8", "sg13g2_decap_8")):
                inst = odb.dbInst_create(block, db.findMaster(master), f"FILLER_{number}_{x}_{index}")
                inst.setLocation(x + index * 4 * dbu, box.yMin())
                inst.setPlacementStatus("PLACED")
"""


def check(folder, database):
    return openroad_python(ROOT / "scripts/check_area.py", "--config", folder / "config.mk", database)


def edited(small_block, tmp_path, edit):
    return edit_database(small_block / "small.odb", tmp_path / "edited.odb", edit)


def test_small_block_passes(small_block):
    result = check(small_block, small_block / "small.odb")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_area: PASS" in result.stdout


def test_filler_is_not_counted(small_block, tmp_path):
    result = check(small_block, edited(small_block, tmp_path, FILL))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "utilization overall 39.2%" in result.stdout


@pytest.mark.parametrize("miss", sorted(BREAKS))
def test_broken_block_fails(small_block, miss, tmp_path):
    result = check(small_block, edited(small_block, tmp_path, BREAKS[miss]))
    assert result.returncode != 0, result.stdout
    assert "check_area: FAIL" in result.stdout
    assert any(line.startswith("MISS") and miss in line for line in result.stdout.splitlines()), result.stdout


def test_unreadable_database_fails(small_block, tmp_path):
    junk = tmp_path / "junk.odb"
    junk.write_text("not a database\n")
    for database in (junk, tmp_path / "missing.odb"):
        result = check(small_block, database)
        assert result.returncode != 0, result.stdout
        assert "check_area: PASS" not in result.stdout


def test_settings_without_regions_fail(small_block, tmp_path):
    (tmp_path / "config.mk").write_text("export CORE_AREA = 10 10 890 710\n")
    result = check(tmp_path, small_block / "small.odb")
    assert result.returncode != 0, result.stdout
    assert "cannot run" in result.stdout
