import pytest

# Lane 0 set 1 on the clean checkout's frozen layout (quick STA, ns and um)
CAPTURE = (1512.7, 2572.3)                      # spare_243_sdfrbpq_1
ACC_PD = (1465.7, 2315.3)                       # g_lane[0].acc_pd[31] driver
HOLD_COPY = (1548.2, 2572.3)                    # the set's hold delay cell on acc_pd[31]
UNCERTAINTY = 0.05


def test_gated_clock_capture_passes_at_slow_and_misses_at_fast(eco_map):
    assert eco_map.holds(3.759, [(4.259, ACC_PD, 0, 0.0)], CAPTURE, "slow", UNCERTAINTY)
    assert not eco_map.holds(1.793, [(1.785, ACC_PD, 0, 0.0)], CAPTURE, "fast", UNCERTAINTY)


def test_copy_behind_the_hold_cell_keeps_hold_at_fast(eco_map):
    assert eco_map.holds(1.793, [(2.254, HOLD_COPY, 0, 0.0)], CAPTURE, "fast", UNCERTAINTY)


def test_patch_gates_count_towards_the_data(eco_map):
    data = [(1.588, (36.0, 1011.2), 0, 0.0)]
    assert not eco_map.holds(1.56, data, (40.0, 1000.0), "fast", UNCERTAINTY)
    assert eco_map.holds(1.56, [(time, point, 4, shared) for time, point, _, shared in data], (40.0, 1000.0),
                         "fast", UNCERTAINTY)


def test_earliest_input_sets_the_limit(eco_map):
    data = [(2.5, CAPTURE, 0, 0.0), (1.785, ACC_PD, 0, 0.0)]
    assert not eco_map.holds(1.793, data, CAPTURE, "fast", UNCERTAINTY)


def test_long_tree_takes_no_second_derate(eco_map):
    # The timed arrivals carry the constraints' derates already
    assert eco_map.holds(4.0, [(4.06, CAPTURE, 0, 0.0)], CAPTURE, "fast", UNCERTAINTY)


def test_shared_clock_path_gives_its_pessimism_back(eco_map):
    # Launch early and capture late on one leaf, 0.13 ns apart at fast
    assert not eco_map.holds(1.30, [(1.17 + 0.12, CAPTURE, 0, 0.0)], CAPTURE, "fast", UNCERTAINTY)
    assert eco_map.holds(1.30, [(1.17 + 0.12, CAPTURE, 0, 0.13)], CAPTURE, "fast", UNCERTAINTY)


def test_common_pin_is_the_last_one_shared(eco_map):
    capture = ["leaf_3/X", "branch_1/X", "trunk/X", "port_buffer/X"]
    assert eco_map.common_pin(capture, ["leaf_9/X", "branch_1/X", "trunk/X", "port_buffer/X"]) == "branch_1/X"
    assert eco_map.common_pin(capture, ["axil_leaf/X", "axil_root/X"]) is None
    assert eco_map.common_pin(capture, []) is None


def test_hold_uncertainty_counts(eco_map):
    assert eco_map.holds(1.0, [(1.03, CAPTURE, 0, 0.0)], CAPTURE, "fast", 0.0)
    assert not eco_map.holds(1.0, [(1.03, CAPTURE, 0, 0.0)], CAPTURE, "fast", UNCERTAINTY)


DIRECTIONS = {"inv": {"A": "input", "Y": "output"}, "nand2": {"A": "input", "B": "input", "Y": "output"}}


def test_unloaded_chain_is_dropped_to_its_start(eco_map):
    cells = {
        "kept_driver": ("nand2", {"A": "a", "B": "b", "Y": "kept"}),
        "kept_inverse": ("inv", {"A": "kept", "Y": "spare"}),
        "detect": ("nand2", {"A": "a", "B": "c", "Y": "target"}),
    }
    assert eco_map.unloaded_cells(cells, DIRECTIONS, {"target"}) == ["kept_inverse", "kept_driver"]
    assert set(cells) == {"kept_driver", "kept_inverse", "detect"}


def test_cells_on_the_way_to_an_end_stay(eco_map):
    cells = {
        "first": ("nand2", {"A": "a", "B": "b", "Y": "middle"}),
        "second": ("inv", {"A": "middle", "Y": "target"}),
    }
    assert eco_map.unloaded_cells(cells, DIRECTIONS, {"target"}) == []


def test_fast_files_sit_beside_the_slow_ones(eco_map, tmp_path):
    for name in ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_stdcell_fast_1p32V_m40C.lib",
                 "sg13g2_stdcell_fast_1p65V_m40C.lib", "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
                 "RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"):
        (tmp_path / name).write_text("library (x) { }\n")
    assert eco_map.corner_file(str(tmp_path / "sg13g2_stdcell_slow_1p08V_125C.lib")).endswith("fast_1p32V_m40C.lib")
    assert eco_map.corner_file(str(tmp_path / "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")) \
        .endswith("RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib")


def test_missing_fast_file_stops_the_mapping(eco_map, tmp_path):
    (tmp_path / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib").write_text("library (x) { }\n")
    with pytest.raises(RuntimeError):
        eco_map.corner_file(str(tmp_path / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"))


def test_capacitance_unit_is_scaled(eco_map, tmp_path):
    spef = tmp_path / "frozen.spef"
    spef.write_text('*SPEF "IEEE 1481-1998"\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n')
    scaled = open(eco_map.scaled_spef(str(spef), 0.88)).read()
    assert "*C_UNIT 0.88 PF\n" in scaled and "*R_UNIT 1 OHM" in scaled


def test_spef_without_unit_line_stops_the_mapping(eco_map, tmp_path):
    spef = tmp_path / "frozen.spef"
    spef.write_text('*SPEF "IEEE 1481-1998"\n*C_UNIT 1 FF\n')
    with pytest.raises(RuntimeError):
        eco_map.scaled_spef(str(spef), 0.88)
