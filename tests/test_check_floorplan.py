"""Each part of the floorplan check fails on a copy of the placed database, or of
the settings, that breaks exactly that part."""

import pathlib
import subprocess
import textwrap

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
DATABASE = ROOT / "build/flow/results/ihp-sg13g2/westerly_trs/base/3_3_place_gp.odb"
CONFIG = ROOT / "flow/config.mk"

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
        bterm = block.findBTerm("scan_in[0]")
        load = next(term for term in bterm.getNet().getITerms() if term.getMTerm().getName() == "SCD")
        load.getInst().findITerm("SCD").disconnect()
    """,
}


def openroad_python(script, *arguments):
    return subprocess.run(
        ["openroad", "-python", "-no_splash", "-exit", str(script), "--", *map(str, arguments)],
        cwd=ROOT, capture_output=True, text=True, timeout=1200)


def check(database, config, part):
    return openroad_python(ROOT / "scripts/check_floorplan.py", "--config", config,
                           "--database", database, "--only", part)


@pytest.fixture(scope="module")
def placed():
    if not DATABASE.exists():
        pytest.fail(f"{DATABASE} is missing: run make global_place first")
    return DATABASE


def test_placed_database_passes(placed):
    result = openroad_python(ROOT / "scripts/check_floorplan.py", "--config", CONFIG,
                             "--database", placed)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("part", sorted(BREAKS))
def test_broken_database_fails(placed, part, tmp_path):
    broken = tmp_path / f"{part}.odb"
    breaker = tmp_path / "break.py"
    breaker.write_text(textwrap.dedent("""
        import sys
        import odb
        source, target = sys.argv[-2:]
        db = odb.dbDatabase.create()
        odb.read_db(db, source)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        keepout = None
        for line in open("flow/config.mk"):
            if line.startswith("export KEEPOUT ="):
                keepout = [int(float(value) * dbu) for value in line.split("=")[1].split()]
    """) + textwrap.dedent(BREAKS[part]) + "\nodb.write_db(db, target)\n")
    made = openroad_python(breaker, placed, broken)
    assert made.returncode == 0 and broken.exists(), made.stdout + made.stderr

    result = check(broken, CONFIG, part)
    assert result.returncode != 0, result.stdout
    assert f"FAIL {part}" in result.stdout


def test_broken_settings_fail(placed, tmp_path):
    config = tmp_path / "config.mk"
    config.write_text(CONFIG.read_text().replace(
        "export MAX_ROUTING_LAYER = TopMetal1", "export MAX_ROUTING_LAYER = TopMetal2"))
    result = check(placed, config, "layers")
    assert result.returncode != 0, result.stdout
    assert "FAIL layers" in result.stdout
