LANE_0 = [(964.1, 2663.0), (1495.4, 2632.8)]   # near_p[31] of both sets
READ_DATA = (35.8, 871.3)                       # u_regs s_axil_rdata[1]


def test_stage_stands_between_its_lane_and_the_flag(eco_map):
    candidates = [(1052.4, 1374.0), (1240.6, 2269.9), (952.6, 2587.4), (35.0, 900.0)]
    flag = (600.0, 1500.0)
    place = eco_map.minimax_place(candidates, LANE_0 + [flag])
    assert place == (1240.6, 2269.9)
    assert max(eco_map.manhattan(place, point) for point in LANE_0 + [flag]) < 1500.0


def test_flag_balances_the_lanes_and_the_read_data(eco_map):
    candidates = [(1052.4, 1374.0), (200.0, 1600.0), (35.0, 900.0)]
    stages = [(1240.6, 2269.9), (1250.0, 1050.0)]
    place = eco_map.minimax_place(candidates, stages + [READ_DATA])
    assert place == (1052.4, 1374.0)


def test_flop_with_no_short_path_always_holds(eco_map):
    assert eco_map.holds(9.0, [], (0.0, 0.0), "fast", 0.05)


def test_source_weight_keeps_the_stage_near_its_lane(eco_map):
    candidates = [(1114.3, 1846.5), (1240.6, 2269.9)]
    flag = (648.7, 1060.3)
    assert eco_map.minimax_place(candidates, LANE_0 + [flag]) == (1114.3, 1846.5)
    assert eco_map.minimax_place(candidates, LANE_0 + [flag], [3.0, 3.0, 1.0]) == (1240.6, 2269.9)
