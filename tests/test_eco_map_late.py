import random


def evaluate(parts, final_inputs, final, values):
    signals = dict(values)
    for name, inputs, table in parts:
        row = sum(signals[input_name] << position for position, input_name in enumerate(inputs))
        signals[name] = table.get(row, 0)
    row = sum(signals[name] << position for position, name in enumerate(final_inputs))
    return final[row]


def detect_table(eco_map, inputs):
    generator = random.Random(11)
    values = {name: generator.getrandbits(eco_map.WIDTH) for name in inputs}
    valid, carry_p, base, acc, carry_d = (values[name] for name in inputs)
    detect = valid & ((base & carry_p) | (~(base ^ acc) & (carry_d ^ base)))
    return eco_map.truth_table(detect, [values[name] for name in inputs])


def test_late_carries_select_among_early_parts(eco_map):
    inputs = ["valid", "carry_p", "base", "acc", "carry_d"]
    table = detect_table(eco_map, inputs)
    parts, final_inputs, final = eco_map.late_split(inputs, table, ["carry_p", "carry_d"])
    assert final_inputs[:2] == ["carry_p", "carry_d"]
    assert all(set(part_inputs) == {"valid", "base", "acc"} for _, part_inputs, _ in parts)
    for row, hit in table.items():
        values = {name: row >> position & 1 for position, name in enumerate(inputs)}
        assert evaluate(parts, final_inputs, final, values) == hit


def test_one_early_input_needs_no_part(eco_map):
    inputs = ["valid", "carry_p", "base", "acc", "carry_d"]
    table = detect_table(eco_map, inputs)
    assert eco_map.late_split(inputs, table, ["carry_p", "base", "acc", "carry_d"]) is None
