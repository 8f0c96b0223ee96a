MACROS = [(244.5, 780.5, 950.0, 1020.2), (990.0, 780.5, 1695.5, 1020.2)]  # lane 1 strips with halo


def test_run_over_a_strip_goes_round_through_the_channel(eco_map):
    start = (1298.0, 1055.0)
    end = (1242.0, 745.0)
    assert eco_map.detour_length(start, end, MACROS) == (1298.0 - 990.0) + (1242.0 - 990.0) + 310.0


def test_run_in_the_channel_keeps_its_length(eco_map):
    assert eco_map.detour_length((970.0, 1055.0), (1242.0, 745.0), MACROS) == 272.0 + 310.0


def test_run_beside_the_strip_keeps_its_length(eco_map):
    assert eco_map.detour_length((300.0, 1055.0), (900.0, 1080.0), MACROS) == 625.0


def test_added_length_counts_the_detour(eco_map):
    base = [(1298.0, 1055.0)]
    points = [(1242.0, 745.0), (1242.0, 700.0)]
    plain = eco_map.added_length(base, points)
    routed = eco_map.added_length(base, points, lambda a, b: eco_map.detour_length(a, b, MACROS))
    assert plain == 56.0 + 310.0 + 45.0
    assert routed == 560.0 + 310.0 + 45.0
