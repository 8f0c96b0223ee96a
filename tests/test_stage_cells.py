from odb_tools import ROOT, edit_database, openroad_python

# A gated branch behind the small block's clock port (root buffer, dummy
# load, clock gate, delay cell, leaf buffer, three flops), hold cells from
# four padding steps, fill and one more spare.
ADDITIONS = """
    def add(name, master_name, x=60, y=20):
        inst = odb.dbInst_create(block, db.findMaster(master_name), name)
        inst.setLocation(x * dbu, y * dbu)
        inst.setPlacementStatus("PLACED")
        return inst

    def wire(name):
        return odb.dbNet_create(block, name)

    clock = block.findNet("clk")
    root = add("root_buffer", "sg13g2_buf_16")
    root.findITerm("A").connect(clock)
    root_net = wire("root_net")
    root.findITerm("X").connect(root_net)
    dummy = add("clkload3", "sg13g2_buf_16")
    dummy.findITerm("A").connect(root_net)
    gate = add("u_lane/u_gate", "sg13g2_slgcp_1")
    gate.findITerm("CLK").connect(root_net)
    gated = wire("gated")
    gate.findITerm("GCLK").connect(gated)
    delay = add("tree_delay", "sg13g2_dlygate4sd3_1")
    delay.findITerm("A").connect(gated)
    delayed = wire("delayed")
    delay.findITerm("X").connect(delayed)
    leaf = add("leaf_buffer", "sg13g2_buf_4")
    leaf.findITerm("A").connect(delayed)
    leaf_net = wire("leaf_net")
    leaf.findITerm("X").connect(leaf_net)
    for index in range(3):
        flop = add(f"u_lane/state_{index}", "sg13g2_sdfrbpq_1")
        flop.findITerm("CLK").connect(leaf_net)
    for name in ("cts_hold_1", "cts_hold_2", "route_eco_sram_7", "hold12"):
        add(name, "sg13g2_dlygate4sd2_1")
    add("route_touchup_hold_1", "sg13g2_dlygate4sd1_1")
    add("hold13", "sg13g2_buf_1")
    for index in range(4):
        add(f"FILLER_{index}", "sg13g2_fill_2")
    add("spare_99_nand2_1", "sg13g2_nand2_1")
"""

KINDS = ("clock_buffers", "clock_gates", "hold_cells", "flops", "srams", "spares", "decap_fill_tap",
         "other_logic")

ADDED = {
    "clock_buffers": 4,
    "clock_dummy_loads": 1,
    "clock_gates": 1,
    "hold_cells": 6,
    "flops": 3,
    "spares": 1,
    "decap_fill_tap": 4,
    "other_logic": 0,
    "srams": 0,
    "hold_cells_from_cts_hold": 2,
    "hold_cells_from_route_eco_sram": 1,
    "hold_cells_from_route_touchup_hold": 1,
    "hold_cells_from_repair_timing": 2,
    "hold_cells_from_other": 0,
}


def census(database):
    result = openroad_python(ROOT / "scripts/stage_cells.py", database)
    assert result.returncode == 0, result.stdout + result.stderr
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("[WARNING ORD-0039]"):
            continue
        key, value = line.split(" ", 1)
        if key != "database":
            figures[key] = float(value)
    return figures


def test_small_block(small_block):
    figures = census(small_block / "small.odb")
    assert figures["srams"] == 2
    assert figures["clock_buffers"] == 1
    assert figures["hold_cells"] == 1
    assert figures["hold_cells_from_other"] == 1
    assert figures["clock_gates"] == 0
    total = sum(figures[f"{kind}_area_um2"] for kind in KINDS)
    assert abs(figures["cell_area_um2"] - total) < 0.5


def test_added_cells(small_block, tmp_path):
    before = census(small_block / "small.odb")
    edited = edit_database(small_block / "small.odb", tmp_path / "edited.odb", ADDITIONS)
    after = census(edited)
    for key, count in ADDED.items():
        assert after[key] - before[key] == count, key
    assert after["clock_nets"] - before["clock_nets"] == 4

    # Fill adds no cell area
    added_area = after["cell_area_um2"] - before["cell_area_um2"]
    fill_area = after["decap_fill_tap_area_um2"] - before["decap_fill_tap_area_um2"]
    assert fill_area > 0
    assert abs(added_area - sum(after[f"{kind}_area_um2"] - before[f"{kind}_area_um2"]
                                for kind in KINDS if kind != "decap_fill_tap")) < 0.5


def test_missing_database(tmp_path):
    result = openroad_python(ROOT / "scripts/stage_cells.py", tmp_path / "none.odb")
    assert result.returncode != 0
    assert "stage_cells: cannot run" in result.stdout
    assert "hold_cells" not in result.stdout


def test_two_databases(small_block):
    result = openroad_python(ROOT / "scripts/stage_cells.py", small_block / "small.odb", small_block / "small.odb")
    assert result.returncode != 0
    assert "hold_cells" not in result.stdout
