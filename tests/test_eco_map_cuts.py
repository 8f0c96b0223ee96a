import random


def random_values(eco_map, count):
    generator = random.Random(7)
    return [generator.getrandbits(eco_map.WIDTH) for _ in range(count)]


def test_detect_is_a_function_of_its_five_frozen_nets(eco_map):
    valid, carry_out, base, acc, total = random_values(eco_map, 5)
    detect = valid & (carry_out | (~(base ^ acc) & (total ^ base)))
    table = eco_map.truth_table(detect, [valid, carry_out, base, acc, total])
    assert table is not None and len(table) == 32
    for row, hit in table.items():
        bits = [row >> index & 1 for index in range(5)]
        assert hit == (bits[0] & (bits[1] | ((1 - (bits[2] ^ bits[3])) & (bits[4] ^ bits[2]))))


def test_missing_input_is_not_a_function(eco_map):
    valid, carry_out, base = random_values(eco_map, 3)
    assert eco_map.truth_table(valid & (carry_out | base), [valid, carry_out]) is None


def test_one_adder_splits_off_and_rebuilds_the_table(eco_map):
    inputs = ["valid", "carry_out", "base", "acc", "total"]
    values = random_values(eco_map, 5)
    valid, carry_out, base, acc, total = values
    table = eco_map.truth_table(valid & (carry_out | (~(base ^ acc) & (total ^ base))), values)
    part, free, rest = eco_map.split_off(inputs, table, ["base", "acc", "total"])
    assert free == ["valid", "carry_out"]
    for row, hit in table.items():
        bound_row = (row >> 2 & 1) | (row >> 3 & 1) << 1 | (row >> 4 & 1) << 2
        free_row = (row & 1) | (row >> 1 & 1) << 1
        assert rest[part[bound_row] | free_row << 1] == hit


def test_majority_does_not_split(eco_map):
    values = random_values(eco_map, 3)
    first, second, third = values
    majority = (first & second) | (first & third) | (second & third)
    table = eco_map.truth_table(majority, values)
    assert eco_map.split_off(["first", "second", "third"], table, ["first", "second"]) is None
