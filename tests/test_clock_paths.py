"""Channel paths of the clock distribution (clock_tree.tcl, CHANNEL PATHS).

The procedures are plain Tcl, so each case sources the script in tclsh with
a set of macro boxes in database units (1000 a um) and prints the path that
the distribution's repeaters would follow, with CLOCK_CHANNEL_PATHS at 1
unless a case says otherwise.
"""
import subprocess

import pytest

from odb_tools import ROOT


def tcl(boxes, body, enabled=1):
    script = f"""
set ::env(CLOCK_CHANNEL_PATHS) {enabled}
source {ROOT / 'flow/scripts/clock_tree.tcl'}
set ::clock_macro_boxes {{{' '.join('{' + ' '.join(str(v * 1000) for v in box) + '}' for box in boxes)}}}
{body}
"""
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stderr
    return done.stdout.split()


def path(boxes, start, end, enabled=1):
    words = tcl(boxes, f"""
set path [channel_path {{{start[0] * 1000} {start[1] * 1000}}} {{{end[0] * 1000} {end[1] * 1000}}} 1000]
foreach point $path {{ puts "[expr {{round([lindex $point 0] / 1000.0)}}],[expr {{round([lindex $point 1] / 1000.0)}}]" }}
puts "length [expr {{[path_length $path] / 1000}}]"
""", enabled)
    return [tuple(map(int, word.split(","))) for word in words[:-2]], int(words[-1])


def uprights_over(points, boxes, gap):
    over = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1 and y0 != y1:
            for left, bottom, right, top in boxes:
                if left - gap < x0 < right + gap:
                    over += max(0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    return over


STACK = [(100, 100, 300, 300)]


def test_upright_run_across_a_stack_turns_round_its_end():
    points, length = path(STACK, (200, 350), (200, 50))
    assert uprights_over(points, STACK, 35) == 0
    assert {x for x, _ in points[1:-1]} in ({60}, {340})
    assert length == 300 + 2 * 140


def test_clear_upright_run_stays_straight():
    points, length = path(STACK, (50, 350), (50, 50))
    assert length == 300
    assert uprights_over(points, STACK, 0) == 0


def test_run_along_x_over_a_macro_is_kept():
    points, length = path(STACK, (50, 200), (350, 200))
    assert length == 300


def test_narrow_gap_between_stacks_is_not_taken():
    boxes = [(100, 100, 300, 300), (360, 100, 500, 300)]
    points, _ = path(boxes, (330, 350), (330, 50))
    assert all(not 265 < x < 395 for x, _ in points[1:-1])
    assert uprights_over(points, boxes, 35) == 0


def test_l_shape_picks_the_clear_corner():
    # x first would run upright at x 200 across the stack; y first runs
    # upright at x 50, beside it, and then along x under it
    points, length = path(STACK, (50, 350), (200, 50))
    assert length == 450
    assert points == [(50, 350), (50, 50), (200, 50)]


def test_switched_off_the_path_is_the_released_l_shape():
    points, length = path(STACK, (200, 350), (50, 50), enabled=0)
    assert points == [(200, 350), (50, 350), (50, 50)]
    assert length == 450


@pytest.mark.parametrize("along, point", [(0, "0,0"), (50, "50,0"), (120, "100,20"), (150, "100,50"), (400, "100,50")])
def test_point_along_walks_the_runs(along, point):
    words = tcl([], f"""
set p [point_along {{{{0 0}} {{100 0}} {{100 50}}}} {along}]
puts "[expr {{round([lindex $p 0])}}],[expr {{round([lindex $p 1])}}]"
""")
    assert words == [point]
