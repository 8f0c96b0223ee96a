import argparse
import collections
import re

import numpy
import odb

from check_common import box_of, load_block, run_check, script_arguments, verdict
from net_trace import driver, port_of, trace_back, walk_chain

KINDS = (
    ("NAND2", r"sg13g2_nand2_\d+"),
    ("NOR2", r"sg13g2_nor2_\d+"),
    ("AOI21", r"sg13g2_a21oi_\d+"),
    ("OAI21", r"sg13g2_o21ai_\d+"),
    ("MUX2", r"sg13g2_mux2_\d+"),
    ("XOR2", r"sg13g2_xor2_\d+"),
    ("INV", r"sg13g2_inv_\d+"),
    ("BUF", r"sg13g2_buf_\d+"),
    ("FLOP", r"sg13g2_sdfrbpq?_\d+"),
)
SPARE = re.compile(r"spare_(\d+)_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


def kind_of(master_name):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, master_name):
            return kind
    return None


# NETS

def load_count(net):
    count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    return count + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def is_tied(net):
    source = driver(net) if net is not None else None
    return isinstance(source, odb.dbITerm) and TIE.match(source.getInst().getMaster().getName()) is not None


# CHAINS

def trace_chains(block, misses):
    """Map each scan flop reached from a scan_in port to its chain number."""
    member = {}
    chain = 0
    while True:
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None:
            break
        flops, end, where = walk_chain(bterm.getNet(), member)
        if end in ("fork", "stop"):
            misses.append(f"chain {chain} forks or stops after {len(flops)} flops on net {where.getName()}")
        elif end == "loop":
            misses.append(f"chain {chain} meets {where.getName()} a second time")
        member.update((flop.getName(), chain) for flop in flops)
        chain += 1
    if chain == 0:
        misses.append("the database has no scan_in ports")
    return member, chain


# COVERAGE

def uncovered(rows, groups, radius):
    """Row points out of reach of every group, where a point is in reach of a
    group when every box of the group lies within the radius."""
    gaps = []
    cells = numpy.array(groups, dtype=float)          # group, cell, box
    for x0, y0, x1, y1 in rows:
        for y in (y0, (y0 + y1) / 2, y1):
            dy = numpy.maximum(0.0, numpy.maximum(cells[:, :, 1] - y, y - cells[:, :, 3]))
            reach = dy <= radius
            half = numpy.sqrt(numpy.maximum(radius ** 2 - dy ** 2, 0.0))
            low = numpy.max(cells[:, :, 0] - half, axis=1)
            high = numpy.min(cells[:, :, 2] + half, axis=1)
            keep = reach.all(axis=1) & (low <= high) & (high >= x0) & (low <= x1)
            position = x0
            for start, end in sorted(zip(low[keep], high[keep])):
                if start > position:
                    break
                position = max(position, end)
                if position >= x1:
                    break
            if position < x1:
                gaps.append((position, y))
    return gaps


def radius_needed(rows, groups, limit):
    low, high = 0.0, 2 * limit
    while uncovered(rows, groups, high):
        high *= 2
        if high > 100 * limit:
            return high
    while high - low > 0.05 * limit / 100:
        middle = (low + high) / 2
        if uncovered(rows, groups, middle):
            low = middle
        else:
            high = middle
    return high


# COVER DEPTH
# RowCover keeps, for each row line, the stretch that each group reaches, so
# that the cover can be counted to a depth and groups taken out one by one.
def merged(low, high, owner):
    """Union of the stretches of each group, as arrays of low, high, owner."""
    if not len(low):
        return low, high, owner
    # Each group is shifted along by more than the whole span, so that one
    # running maximum serves every group.
    shift = 4 * (high.max() - low.min() + 1)
    order = numpy.lexsort((low, owner))
    low, high, owner = low[order], high[order], owner[order]
    reach = numpy.maximum.accumulate(high + owner * shift) - owner * shift
    first = numpy.ones(len(low), dtype=bool)
    first[1:] = (owner[1:] != owner[:-1]) | (low[1:] > reach[:-1])
    last = numpy.ones(len(low), dtype=bool)
    last[:-1] = first[1:]
    return low[first], reach[last], owner[first]


def short_stretches(x0, x1, low, high, depth):
    """Stretches of [x0, x1] that fewer than depth of the given group
    stretches reach, as (start, end) arrays."""
    places = numpy.concatenate([low, high])
    steps = numpy.concatenate([numpy.ones(len(low)), -numpy.ones(len(high))])
    order = numpy.lexsort((-steps, places))
    places, counts = places[order], numpy.cumsum(steps[order])
    starts = numpy.concatenate([[-numpy.inf], places])
    ends = numpy.concatenate([places, [numpy.inf]])
    counts = numpy.concatenate([[0], counts])
    short = (ends > starts) & (ends > x0) & (starts < x1) & (counts < depth)
    return numpy.maximum(starts[short], x0), numpy.minimum(ends[short], x1)


class RowCover:
    def __init__(self, rows, groups, radius):
        self.keys = list(groups)
        self.number = {key: index for index, key in enumerate(self.keys)}
        boxes = numpy.array([box for key in self.keys for box in groups[key]], dtype=float).reshape(-1, 4)
        owner = numpy.array([index for index, key in enumerate(self.keys) for _ in groups[key]], dtype=int)
        self.lines = []
        self.lines_of = collections.defaultdict(list)
        for x0, y0, x1, y1 in rows:
            for y in (y0, (y0 + y1) / 2, y1):
                dy = numpy.maximum(0.0, numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]))
                near = dy <= radius
                half = numpy.sqrt(radius ** 2 - dy[near] ** 2)
                low, high, who = boxes[near, 0] - half, boxes[near, 2] + half, owner[near]
                keep = (high >= x0) & (low <= x1)
                line = (x0, x1, y) + merged(low[keep], high[keep], who[keep])
                for index in set(line[5].tolist()):
                    self.lines_of[self.keys[index]].append(len(self.lines))
                self.lines.append(line)

    def short(self, number, depth, lost):
        x0, x1, _, low, high, owner = self.lines[number]
        if len(lost):
            keep = ~numpy.isin(owner, lost)
            low, high = low[keep], high[keep]
        return short_stretches(x0, x1, low, high, depth)

    def numbers(self, keys):
        return numpy.array([self.number[key] for key in keys if key in self.number], dtype=int)

    def gaps(self, depth=1, lost=()):
        """First point of each row line that fewer than depth groups reach."""
        found = []
        lost = self.numbers(lost)
        for number, line in enumerate(self.lines):
            starts, _ = self.short(number, depth, lost)
            if len(starts):
                found.append((starts[0], line[2]))
        return found

    def keeps_cover(self, key, lost=()):
        """True when taking the group out, after the lost ones, leaves no row
        point uncovered that was covered before."""
        before_lost = self.numbers(set(lost) - {key})
        after_lost = self.numbers(set(lost) | {key})
        for number in self.lines_of[key]:
            before = self.short(number, 1, before_lost)
            after = self.short(number, 1, after_lost)
            if numpy.sum(after[1] - after[0]) > numpy.sum(before[1] - before[0]) + 1e-6:
                return False
        return True


def depth_radius(rows, groups, limit, depth, low=0.0):
    high = 2 * limit
    while RowCover(rows, groups, high).gaps(depth):
        high *= 2
        if high > 100 * limit:
            return high
    while high - low > 0.05 * limit / 100:
        middle = (low + high) / 2
        if RowCover(rows, groups, middle).gaps(depth):
            low = middle
        else:
            high = middle
    return high


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--radius", type=float, default=100.0)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset-net", default="core_rst_n")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--used-max", type=int, default=0)
    arguments = parser.parse_args(script_arguments())

    block = load_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    misses = []

    reset_net = block.findNet(arguments.reset_net)
    if reset_net is None:
        raise RuntimeError(f"no net {arguments.reset_net}")

    # Groups by name
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups[int(match.group(1))].append(inst)
    if not groups:
        misses.append("the database has no spare cells")
    chains, chain_count = trace_chains(block, misses)

    # Gates and flops of each group
    # A change takes a gate by loading its output and a flop by rewiring its D,
    # and such a cell stays in its group as placed. Coverage counts only the
    # groups that have every kind and no cell in use.
    used = []
    complete = []
    whole = 0
    for number in sorted(groups):
        spare = {}
        used_before = len(used)
        for inst in groups[number]:
            name = inst.getName()
            master = inst.getMaster().getName()
            kind = kind_of(master)
            if kind is None:
                if not TIE.match(master):
                    misses.append(f"{name} ({master}) is no spare kind")
                continue
            if not inst.isPlaced():
                misses.append(f"{name} is not placed")
            spare.setdefault(kind, inst)
            problems = []
            if kind == "FLOP":
                if not is_tied(inst.findITerm("D").getNet()):
                    used.append(name)
                clock, inversions = trace_back(inst.findITerm("CLK").getNet(), clock=True)
                if port_of(clock) != arguments.clock or inversions % 2:
                    problems.append(f"CLK is not on the {arguments.clock} clock")
                reset, _ = trace_back(inst.findITerm("RESET_B").getNet())
                if reset is None or reset.getId() != reset_net.getId():
                    problems.append(f"RESET_B is not on {arguments.reset_net}")
                enable, _ = trace_back(inst.findITerm("SCE").getNet())
                if port_of(enable) != arguments.scan_enable:
                    problems.append(f"SCE is not on {arguments.scan_enable}")
                if name not in chains:
                    problems.append("it is on no scan chain")
            else:
                output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
                if output is not None and output.getNet() is not None and load_count(output.getNet()) > 0:
                    used.append(name)
                else:
                    problems += [f"{iterm.getMTerm().getName()} is not tied" for iterm in inst.getITerms()
                                 if iterm.isInputSignal() and not is_tied(iterm.getNet())]
            if problems:
                misses.append(f"{name}: " + ", ".join(problems))
        missing = [kind for kind, _ in KINDS if kind not in spare]
        if missing:
            misses.append(f"group {number} has no spare " + ", ".join(missing))
        else:
            whole += 1
            if len(used) == used_before:
                complete.append([box_of(spare[kind].getBBox()) for kind, _ in KINDS])
    print(f"spare groups {len(groups)}, whole {whole}, free {len(complete)}, cells in use {len(used)}"
          + (": " + " ".join(used) if used else ""))
    print(f"spare flops on the {chain_count} scan chains: "
          f"{sum(1 for name in chains if SPARE.match(name))}")
    if len(used) > arguments.used_max:
        misses.append(f"{len(used)} spare cells in use, more than {arguments.used_max}: " + " ".join(used[:10]))

    # Row coverage
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise RuntimeError("the database has no rows")
    if complete:
        radius = arguments.radius * dbu
        cells = [[box] for group in complete for box in group]
        gaps = uncovered(rows, cells, radius)
        nearest = radius_needed(rows, cells, radius)
        every = radius_needed(rows, complete, radius)
        print(f"rows {len(rows)}, farthest row point {nearest / dbu:.1f} um from a free group"
              f" (at most {arguments.radius:g} um), {every / dbu:.1f} um from every cell of one")
        second = depth_radius(rows, dict(enumerate(complete)), radius, 2, low=nearest)
        print(f"farthest row point {second / dbu:.1f} um from a second free group (for information)")
        for x, y in gaps[:10]:
            misses.append(f"row point ({x / dbu:.2f}, {y / dbu:.2f}) has no group within {arguments.radius:g} um")
        if len(gaps) > 10:
            misses.append(f"{len(gaps) - 10} more row lines have points out of reach")
    else:
        misses.append("no free spare group to cover the rows")

    return verdict("check_spares", misses)


if __name__ == "__main__":
    run_check("check_spares", main)
