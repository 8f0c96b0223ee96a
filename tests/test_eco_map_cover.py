import pytest

# Frozen constraints as the flow writes them
SDC = """create_clock -name clk -period 8.3330 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
create_clock -name axil_clk -period 16.6660 [get_ports {axil_clk}]
set_clock_uncertainty -hold 0.0700 axil_clk
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
"""


def test_clock_figures_come_from_the_constraints(eco_map):
    assert eco_map.clock_figures(SDC) == (8.333, 0.05)
    assert eco_map.clock_figures(SDC, "axil_clk") == (16.666, 0.07)


def test_constraints_without_hold_uncertainty_stop_the_mapping(eco_map):
    with pytest.raises(RuntimeError):
        eco_map.clock_figures(SDC.replace("-hold 0.0500 clk", "-setup 0.2500 clk"))


def test_derates_come_from_the_constraints(eco_map):
    assert eco_map.timing_derates(SDC) == (0.95, 1.05)


def test_constraints_without_derates_stop_the_mapping(eco_map):
    with pytest.raises(RuntimeError):
        eco_map.timing_derates(SDC.replace("set_timing_derate -late 1.0500\n", ""))


def test_long_path_bound_follows_the_insertion(eco_map):
    # About 3.5 ns of insertion gave the old bound of 6.0 ns, 2.5 ns gives 5.0 ns
    assert eco_map.late_start([3.1, 3.5, 3.9], 8.333) == pytest.approx(6.0, abs=0.001)
    assert eco_map.late_start([2.3, 2.5, 2.7], 8.333) == pytest.approx(5.0, abs=0.001)


def test_cell_that_keeps_the_cover_wins_within_the_cover_cost(eco_map):
    near = (10.0, "near_", "a")
    keeps = lambda group: group != "near_"
    within = (10.0 + eco_map.COVER_COST - 1.0, "far_", "b")
    beyond = (10.0 + eco_map.COVER_COST + 1.0, "far_", "b")
    assert eco_map.cover_choice([within, near], keeps) == within
    assert eco_map.cover_choice([beyond, near], keeps) == (10.0 + eco_map.COVER_COST, "near_", "a")
    assert eco_map.cover_choice([beyond, near], lambda group: True) == near


def test_cover_is_asked_only_while_a_candidate_can_win(eco_map):
    asked = []

    def keeps(group):
        asked.append(group)
        return True

    candidates = [(30.0, "second_", "b"), (10.0, "first_", "a"), (500.0, "far_", "c")]
    assert eco_map.cover_choice(candidates, keeps) == (10.0, "first_", "a")
    assert asked == ["first_"]
    assert eco_map.cover_choice([], keeps) is None


def test_stacked_stand_in_drives_a_shorter_link(eco_map):
    # Three tied inputs of an o21ai_1 (about 0.73 um2) reach past the link limit
    o21ai_area = 3 * 0.242
    assert eco_map.reach(o21ai_area) > eco_map.LINK_LIMIT
    assert eco_map.link_limit("sg13g2_o21ai_1", o21ai_area) == eco_map.LINK_LIMIT
    assert eco_map.link_limit("sg13g2_nor2_1", o21ai_area) == eco_map.LINK_LIMIT
    # A buffered driver keeps the antenna reach of its load
    assert eco_map.link_limit("sg13g2_buf_1", o21ai_area) == pytest.approx(eco_map.reach(o21ai_area))
    assert eco_map.link_limit("sg13g2_mux2_1", o21ai_area) == pytest.approx(eco_map.reach(o21ai_area))
    # A short reach stays the bound for any driver
    assert eco_map.link_limit("sg13g2_o21ai_1", 0.181) == pytest.approx(eco_map.reach(0.181))
