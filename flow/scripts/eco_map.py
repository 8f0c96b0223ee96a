import argparse
import collections
import fnmatch
import glob
import heapq
import json
import math
import os
import random
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_common import box_of
from check_spares import RowCover, radius_needed
from net_trace import BUFFER, CLOCK_GATE, INVERTER, driver, trace_back

SPARE = re.compile(r"spare_\d+_")
SPARE_GATES = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_inv_1", "sg13g2_buf_1")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
HELD_LOW = ("scan_en", "test_mode")
WIDTH = 4096
MASK = (1 << WIDTH) - 1

# SPARE CHOICE
GROUP_COST = 60.0         # um, added for a cell that opens a new group
COVER_COST = 1000.0       # um, added for a cell whose group leaves a row point uncovered
RUN_SPEED = 200.0         # um a ns of a spare run at slow, the pull of a later capture clock
STAND_IN_COST = 5.0       # um, added for a gate used as an inverter or buffer
BUFFER_COST = 50.0        # um, added for each buffer in a string
COVERAGE_RADIUS = 100.0   # um
FANOUT_LIMIT = 8          # loads on one net, the kit's default

# CLOCKS
LATE_SHARE = 0.3          # of the period past the mean spare clock, later inputs take a late clock
HOLD_DETOUR = 150.0       # um, a hold-safe flop farther than this costs a delay buffer instead
PIPELINE_DETOUR = 40.0    # um, the same for a register between new registers, about a buffer's delay

# HOLD CORNERS
# Both corners are timed on the extracted frozen layout with the frozen
# constraints, whose derates (sign-off's 5% OCV) are in every arrival. A short
# path holds when the earliest data reaches the flop no sooner than its own
# late clock, less the pessimism of the clock path that launch and capture
# share, plus the hold uncertainty. The spare flop's own hold time (about
# -0.1 ns at fast for sharp slews) is left out.
CORNERS = ("slow", "fast")
CLOCK_TO_Q = {"slow": 0.35, "fast": 0.12}      # ns, least clock to output of a spare flop
GATE_DELAY = {"slow": 0.05, "fast": 0.025}     # ns, least delay of a spare gate
WIRE_DELAY = {"slow": 0.0005, "fast": 0.0001}  # ns per um, least delay of a patch run
FAST_FILES = "fast_1p32V_m*C"                  # the kit's fast corner, m40C for cells and m55C for SRAMs
RC_SCALE = {"slow": 1.12, "fast": 0.88}        # capacitance as the route's timing reads it

# PIPELINE
SOURCE_WEIGHT = 3.0       # distance from a source through a cone's logic over that to a reader

# CUTS
FANOUT_DEPTH = 3          # frozen levels searched beyond a cut
CLUSTER_RADIUS = 100.0    # um, between drivers of inputs mapped as one part
LATE_WINDOW = 1.2         # ns, inputs this close to a cone's latest arrival enter its last gates

# ANTENNA REACH
ANTENNA_RATIO = 200.0     # cumulative metal to gate area, Metal1 to TopMetal1
WIRE_WIDTH = 0.2          # um, Metal2 to Metal5
DETOUR = 1.3              # routed length over the tree estimate
MACRO_HALO = 10.0         # um, the floorplan's
# A gate used as a buffer or inverter with its inputs tied has the gate area
# of all of them, so its antenna reach runs to 560 um (o21ai_1), but it
# drives through its stacked transistors. On the second Release 1.1
# attempt's frozen layout, mapped with a cover cost of 1000 um, such links
# of 425 to 620 um read 1.40 to 2.66 ns of slew at slow against the limit of
# 2.507 ns, and those up to 440 um at most 1.69 ns, while buf_1, inv_1 and
# mux2_1 drivers stayed under 1.1 ns. A link that such a gate drives is held
# to LINK_LIMIT.
STACKED_DRIVERS = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1")
LINK_LIMIT = 450.0        # um


# LIBERTY

def liberty_blocks(text):
    """Yield (name, start, end) of every cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, start, end in liberty_blocks(text):
            body = text[start:end]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\bv\['([01])'\]", r"\1", expression)
    if expression.strip() == "1":
        expression = "-1"
    return eval(f"lambda v: ({expression}) & {MASK}")


def verilog_function(function, inputs):
    if function.strip() in ("0", "1"):
        return f"1'b{function.strip()}"
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: inputs[m.group(1)], expression)


def spare_liberty(path, keep, out):
    text = open(path).read()
    blocks = list(liberty_blocks(text))
    with open(out, "w") as handle:
        handle.write(text[:blocks[0][1]])
        for name, start, end in blocks:
            if name in keep:
                handle.write(text[start:end] + "\n")
        handle.write("}\n")


# NETLISTS
# Both netlists reduce to: cells (name, master, {pin: net}), and for each net
# its driver. Names are compared with '.' for the hierarchy separator and the
# synthesis suffix of a register dropped.

def register_key(name):
    return name.replace("\\", "").replace("/", ".").split("$")[0]


# A register that synthesis left unnamed (_1118_) gets a new number whenever
# the module's other logic changes, as in the register block, whose flops are
# all unnamed. Such a register is known by the net on its Q instead.
ANONYMOUS = re.compile(r"(^|\.)_\d+_$")


class Netlist:
    def __init__(self):
        self.cells = {}            # name -> (master, {pin: net})
        self.driver = {}           # net -> (cell or None, pin or port)
        self.outputs = {}          # port -> net
        self.signals = set()       # nets that carry a signal name of the RTL

    def key(self, name):
        base = register_key(name)
        if ANONYMOUS.search(base):
            q_net = self.cells[name][1].get("Q")
            if q_net is not None and not q_net.startswith("$") and not ANONYMOUS.search(register_key(q_net)):
                return "Q:" + register_key(q_net)
        return base

    def add(self, name, master, pins, outputs):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None and pin in outputs:
                self.driver[net] = (name, pin)


def frozen_netlist(block, library):
    netlist = Netlist()
    for inst in block.getInsts():
        pins = {}
        outputs = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
                pins[iterm.getMTerm().getName()] = net.getName()
                if iterm.getMTerm().getIoType() == "OUTPUT":
                    outputs.add(iterm.getMTerm().getName())
        netlist.add(inst.getName(), inst.getMaster().getName(), pins, outputs)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            netlist.driver[net.getName()] = (None, bterm.getName())
        elif bterm.getIoType() == "OUTPUT":
            netlist.outputs[bterm.getName()] = net.getName()
    return netlist


def synthesized_netlist(path, top, liberty_paths, work):
    flat = os.path.join(work, "synth_flat.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty_paths)
    script += f"read_verilog {path}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge; write_json {flat}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    module = json.load(open(flat))["modules"][top]
    names = {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or not name.startswith("$")):
                names.setdefault(bit, []).append(name if len(entry["bits"]) == 1 else
                                                 f"{name}[{entry['bits'].index(bit) + entry.get('offset', 0)}]")
    bit_name = {bit: sorted(choices, key=lambda n: (n.startswith("$"), len(n)))[0] for bit, choices in names.items()}
    netlist = Netlist()
    netlist.signals = {bit_name[bit] for bit, choices in names.items()
                       if any(not name.startswith("$") and not ANONYMOUS.search(register_key(name)) for name in choices)}
    for name, cell in module["cells"].items():
        pins = {}
        outputs = set()
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins[label] = bit_name[bit] if isinstance(bit, int) else ("<1>" if bit == "1" else "<0>")
                if cell.get("port_directions", {}).get(pin) == "output":
                    outputs.add(label)
        netlist.add(name, cell["type"], pins, outputs)
    for port, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            net = bit_name.get(bit) if isinstance(bit, int) else None
            label = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
            if entry["direction"] == "input" and net is not None:
                netlist.driver[net] = (None, label)
            elif entry["direction"] == "output":
                netlist.outputs[label] = net if net is not None else {"0": "<0>", "1": "<1>"}[bit]
    return netlist


# SIGNATURES

class Simulator:
    """Random-pattern values of every net, with registers, macro outputs and
    input ports as free variables shared by name between both netlists."""

    def __init__(self, netlist, library, leaves):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.functions = {}
        self.values = {"<0>": 0, "<1>": MASK}

    def leaf_value(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def support(self, net):
        """Leaf names that a net depends on, by structure."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.netlist.driver.get(current)
            if source is None:
                continue
            cell, pin = source
            if cell is None:
                if pin not in HELD_LOW:
                    found.add(("port", pin))
                continue
            master, pins = self.netlist.cells[cell]
            if self.is_leaf(cell):
                found.add((self.netlist.key(cell), pin.removesuffix("_N")))
                continue
            stack.extend(pins[name] for name, (direction, _) in self.library[master][1].items()
                         if direction == "input" and pins.get(name))
        return frozenset(found)

    def is_leaf(self, cell):
        master = self.netlist.cells[cell][0]
        return master not in self.library or self.library[master][0]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = source
            if cell is None:
                self.values[current] = 0 if pin in HELD_LOW else self.leaf_value(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if self.is_leaf(cell):
                key = self.netlist.key(cell)
                if pin.endswith("_N"):
                    self.values[current] = ~self.leaf_value((key, pin[:-2])) & MASK
                else:
                    self.values[current] = self.leaf_value((key, pin))
                stack.pop()
                continue
            inputs = [pins.get(name) for name, (direction, _) in self.library[master][1].items()
                      if direction == "input"]
            missing = [name for name in inputs if name is not None and name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[master][1][pin][1]
            if function not in self.functions:
                self.functions[function] = python_function(function)
            variables = {name: self.values.get(pins.get(name), 0)
                         for name, (direction, _) in self.library[master][1].items() if direction == "input"}
            self.values[current] = self.functions[function](variables)
            stack.pop()
        return self.values[net]


# TRUTH TABLES
# Bit i of a row is input i.

def truth_table(value, inputs):
    """Value of the target for each input combination seen on the patterns, or
    None when the target is not a function of the inputs."""
    classes = [(MASK, 0)]
    for index, input_value in enumerate(inputs):
        split = []
        for mask, row in classes:
            if mask & input_value:
                split.append((mask & input_value, row | 1 << index))
            if mask & ~input_value:
                split.append((mask & ~input_value, row))
        classes = split
    table = {}
    for mask, row in classes:
        hit = value & mask
        if hit and hit != mask:
            return None
        table[row] = 1 if hit else 0
    return table


def split_off(inputs, table, bound):
    """The table as part(bound) and rest(part, free), or None when the bound
    inputs do not reduce to one signal. Rows of rest carry the part in bit 0."""
    free = [name for name in inputs if name not in bound]
    rows = {}
    for row, hit in table.items():
        bound_row = sum(1 << position for position, name in enumerate(bound) if row >> inputs.index(name) & 1)
        free_row = sum(1 << position for position, name in enumerate(free) if row >> inputs.index(name) & 1)
        rows.setdefault(bound_row, {})[free_row] = hit
    patterns = sorted({tuple(sorted(columns.items())) for columns in rows.values()})
    if len(patterns) != 2:
        return None
    part = {bound_row: patterns.index(tuple(sorted(columns.items()))) for bound_row, columns in rows.items()}
    rest = {}
    for level, pattern in enumerate(patterns):
        for free_row, hit in pattern:
            rest[level | free_row << 1] = hit
    return part, free, rest


# WIRE ESTIMATES

def gate_area(inst, pin):
    model = inst.getMaster().findMTerm(pin).getDefaultAntennaModel()
    areas = [area for area, _ in model.getGateArea()] if model is not None else []
    return min(areas) if areas else math.inf


def reach(area):
    return ANTENNA_RATIO * area / WIRE_WIDTH / DETOUR


def routed_length(net):
    """Wire length of a routed net in database units, vias left out."""
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    total = 0
    previous = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return total
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            previous = None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point


def link_limit(driver_kind, load_area):
    """Longest link of a spare string that a spare of driver_kind may drive
    into a spare whose inputs add up to load_area."""
    drive = LINK_LIMIT if driver_kind in STACKED_DRIVERS else math.inf
    return min(reach(load_area), drive)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# The macros block Metal1 to Metal4, so a vertical run over a macro strip
# goes round through a channel. Patch nets that crossed a strip were routed
# at 2.5 to 3.7 times their tree, and they were the slowest links.
def detour_length(a, b, macros):
    low, high = sorted((a[1], b[1]))

    def open_at(x):
        return not any(x0 < x < x1 and y0 < high and low < y1 for x0, y0, x1, y1 in macros)

    if open_at(a[0]) or open_at(b[0]):
        return manhattan(a, b)
    columns = [x for x0, _, x1, _ in macros for x in (x0, x1) if open_at(x)]
    return min((abs(a[0] - x) + abs(b[0] - x) + high - low for x in columns), default=manhattan(a, b))


def added_length(base, points, distance=manhattan):
    # Prim's tree on the new points, with the net's existing pins joined
    # into one node. It bounds the wire that the new pins add.
    reached = [min(distance(point, other) for other in base) for point in points]
    total = 0.0
    left = list(range(len(points)))
    while left:
        index = min(left, key=lambda i: reached[i])
        total += reached[index]
        left.remove(index)
        for other in left:
            reached[other] = min(reached[other], distance(points[other], points[index]))
    return total


# PIPELINE PLACES
# A register with one cycle from each of its sources and to each of its
# readers sits where the longest of those distances, each times its weight,
# is the shortest.
def minimax_place(candidates, points, weights=None):
    weights = weights or [1.0] * len(points)
    return min(candidates, key=lambda place: (max(weight * manhattan(place, point)
                                                  for point, weight in zip(points, weights)), place))


# A short path into a new flop holds while the early data arrives no sooner
# than the flop's own late clock, less the late and early gap at the clock
# pin that launch and capture share, plus the hold uncertainty. Each corner
# is judged on its own figures, where data is (arrival, driver place, patch
# gates on the way, gap at the shared clock pin) for each input.
def holds(clock, data, place, corner, uncertainty):
    for time, point, levels, shared in data:
        time += GATE_DELAY[corner] * levels + WIRE_DELAY[corner] * manhattan(point, place)
        if time < clock - shared + uncertainty:
            return False
    return True


# CLOCK PATHS
# Driver pins from a clock pin back to its port, nearest first, and the
# last pin that two such paths share.
def clock_path(iterm):
    pins = []
    net = iterm.getNet()
    for _ in range(64):
        source = driver(net) if net is not None else None
        if not isinstance(source, odb.dbITerm):
            break
        inst = source.getInst()
        pins.append(f"{inst.getName()}/{source.getMTerm().getName()}")
        master = inst.getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            net = inst.findITerm("A").getNet()
        elif CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        else:
            break
    return pins


def common_pin(capture, launch):
    shared = set(launch)
    return next((pin for pin in capture if pin in shared), None)


# CLOCK FIGURES
# The frozen constraints as written by the flow give the clock's period and
# hold uncertainty.
def clock_figures(sdc_text, clock="clk"):
    period = re.search(rf"create_clock -name {clock} -period ([0-9.]+)", sdc_text)
    hold = re.search(rf"set_clock_uncertainty -hold ([0-9.]+) {clock}\n", sdc_text)
    if period is None or hold is None:
        raise RuntimeError(f"the constraints give no period or hold uncertainty for {clock}")
    return float(period.group(1)), float(hold.group(1))


# The hold rule adds no derate of its own, so the frozen constraints must
# carry sign-off's.
def timing_derates(sdc_text):
    early = re.search(r"set_timing_derate -early ([0-9.]+)\n", sdc_text)
    late = re.search(r"set_timing_derate -late ([0-9.]+)\n", sdc_text)
    if early is None or late is None:
        raise RuntimeError("the constraints set no early and late timing derates")
    return float(early.group(1)), float(late.group(1))


# A new register whose latest input arrives later than LATE_SHARE of the
# period after the spare flops' mean clock arrival is on a long path.
def late_start(clock_arrivals, period):
    return sum(clock_arrivals) / len(clock_arrivals) + LATE_SHARE * period


# COVER-AWARE CHOICE
# The cheapest of the candidates (cost, group, item) once COVER_COST is
# added to each one whose group leaves a row point uncovered. Candidates go
# cheapest first, so the cover is worked out only for those that can win.
def cover_choice(candidates, keeps_cover):
    best = None
    for cost, group, item in sorted(candidates, key=lambda candidate: candidate[0]):
        if best is not None and cost >= best[0]:
            break
        total = cost if keeps_cover(group) else cost + COVER_COST
        if best is None or total < best[0]:
            best = (total, group, item)
    return best


# DEAD CELLS
# A kept signal of the RTL holds its driver in the mapped patch even where
# ABC rebuilt the logic round it, so that driver can feed nothing. Cells are
# dropped until every one left drives another cell or an end, since a dropped
# cell may have been the last load of its own drivers.
def unloaded_cells(cells, directions, ends):
    live = dict(cells)
    dropped = []
    while True:
        read = set(ends)
        for master, pins in live.values():
            read.update(bit for pin, bit in pins.items() if directions[master][pin] == "input")
        dead = sorted(name for name, (master, pins) in live.items()
                      if not any(bit in read for pin, bit in pins.items() if directions[master][pin] == "output"))
        if not dead:
            return dropped
        for name in dead:
            del live[name]
        dropped += dead


# TIMER ARRIVALS
# Timing.getPinArrival of OpenROAD's Python API returns the late arrival for
# either bound, so arrivals are read from the timer's pin properties, which
# match the min and max paths of report_checks. The properties crash
# OpenROAD on a graph that is not built yet, so each session runs
# sta::find_timing first. A pin that no path reaches reads 0 ns, so that an
# input of unknown timing never passes hold.
def pin_arrivals(design, iterm, bound):
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    times = {}
    for edge in ("rise", "fall"):
        time = float(design.evalTclString(f"get_property [get_pins {{{name}}}] arrival_{bound}_{edge}"))
        times[edge] = time if math.isfinite(time) else 0.0
    return times


# FAST CORNER FILES
def corner_file(path, pattern=FAST_FILES):
    name = re.sub(r"slow_\d+p\d+V_\d+C", pattern, os.path.basename(path))
    found = glob.glob(os.path.join(os.path.dirname(path), name))
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} files match {name} beside {path}")
    return found[0]


def scaled_spef(path, scale):
    text = open(path).read()
    unit = text.find("\n*C_UNIT 1 PF\n", 0, 4000)
    if unit < 0:
        raise RuntimeError(f"{path} has no *C_UNIT 1 PF line in its header")
    scaled = f"{os.path.splitext(path)[0]}_{scale}.spef"
    open(scaled, "w").write(text[:unit] + f"\n*C_UNIT {scale} PF\n" + text[unit + 14:])
    return scaled


# The routed clock tree decides hold, and placement parasitics missed its
# skew by 0.4 ns at fast. They put lane 0's acc_pd[31] 0.18 ns after the
# clock of its capture flop, where sign-off read -0.06 ns of slack. A child
# session for each corner therefore extracts the frozen layout with OpenRCX
# and times it.
def corner_arrivals(arguments):
    from openroad import Design, Tech
    tech = Tech()
    for path in [arguments.liberty] + arguments.macro_liberty:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(arguments.frozen)
    block = design.getBlock()
    spef = os.path.join(arguments.work, f"frozen_{arguments.corner}.spef")
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {arguments.rcx_rules}")
    design.evalTclString(f"write_spef {spef}")
    design.evalTclString(f"read_sdc {arguments.sdc}")
    design.evalTclString(f"read_spef {scaled_spef(spef, arguments.rc_scale)}")
    design.evalTclString("sta::find_timing")
    request = json.load(open(arguments.arrivals[0]))
    result = {"clock": {}, "launch": {}, "data": {}}
    for name in request["flops"]:
        clock_pin = block.findInst(name).findITerm("CLK")
        result["clock"][name] = pin_arrivals(design, clock_pin, "max")["rise"]
        result["launch"][name] = pin_arrivals(design, clock_pin, "min")["rise"]
    for name in request["nets"]:
        drivers = [iterm for iterm in block.findNet(name).getITerms() if iterm.isOutputSignal()]
        times = pin_arrivals(design, drivers[0], "min").values() if drivers else [0.0]
        result["data"][name] = max(0.0, min(times))

    # Clock pessimism at each tree pin, the late less the early arrival
    result["shared"] = {}
    for name in request.get("pins", []):
        inst, pin = name.rsplit("/", 1)
        iterm = block.findInst(inst).findITerm(pin)
        result["shared"][name] = pin_arrivals(design, iterm, "max")["rise"] - pin_arrivals(design, iterm, "min")["rise"]
    json.dump(result, open(arguments.arrivals[1], "w"), indent=1)


# LATE INPUTS LAST
# The early inputs are mapped as one part for each value of the late
# inputs (the cofactors), and the late inputs then select among those
# parts in the target's last gates. A cofactor that is constant or equal
# to one input needs no part.
def late_split(inputs, table, late):
    early = [name for name in inputs if name not in late]
    if len(early) < 2:
        return None
    cofactors = {}
    for row, hit in table.items():
        late_row = sum(1 << position for position, name in enumerate(late) if row >> inputs.index(name) & 1)
        early_row = sum(1 << position for position, name in enumerate(early) if row >> inputs.index(name) & 1)
        cofactors.setdefault(late_row, {})[early_row] = hit
    parts = []
    selectors = []
    source = {}
    for late_row, cofactor in sorted(cofactors.items()):
        values = set(cofactor.values())
        key = tuple(sorted(cofactor.items()))
        if len(values) == 1:
            source[late_row] = ("constant", values.pop())
            continue
        for position, name in enumerate(early):
            if all(hit == (row >> position & 1) for row, hit in cofactor.items()):
                source[late_row] = ("input", name)
                break
        else:
            if key not in [part_key for part_key, _ in parts]:
                parts.append((key, cofactor))
            source[late_row] = ("part", [part_key for part_key, _ in parts].index(key))
    if not parts:
        return None
    for late_row, (kind, item) in sorted(source.items()):
        name = f"part:{item}" if kind == "part" else item if kind == "input" else None
        if name is not None and name not in selectors:
            selectors.append(name)
    final_inputs = late + selectors
    final = {}
    for row in range(1 << len(final_inputs)):
        kind, item = source[row & ((1 << len(late)) - 1)]
        if kind == "constant":
            final[row] = item
        else:
            name = f"part:{item}" if kind == "part" else item
            final[row] = row >> final_inputs.index(name) & 1
    return ([(f"part:{index}", early, cofactor) for index, (_, cofactor) in enumerate(parts)],
            final_inputs, final)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="westerly_trs")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--sdc", help="frozen constraints, by default beside the database")
    parser.add_argument("--rc", help="layer RC settings, by default the platform's setRC.tcl")
    parser.add_argument("--rcx-rules", help="extraction rules, by default the platform's rcx_patterns.rules")
    parser.add_argument("--fast-liberty", help="by default the kit's fast file beside --liberty")
    parser.add_argument("--fast-macro-liberty", nargs="*", help="by default the fast files beside --macro-liberty")
    parser.add_argument("--arrivals", nargs=2, metavar=("REQUEST", "RESULT"),
                        help="time the frozen layout in the given Liberty and write the requested arrivals")
    parser.add_argument("--corner", default="slow", help="name of the corner timed for --arrivals")
    parser.add_argument("--rc-scale", type=float, default=1.0, help="capacitance scale for --arrivals")
    parser.add_argument("--work", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args([word for word in sys.argv[1:] if word != "--"])
    platform = os.path.dirname(os.path.dirname(arguments.liberty))
    arguments.sdc = arguments.sdc or os.path.splitext(arguments.frozen)[0] + ".sdc"
    arguments.rcx_rules = arguments.rcx_rules or os.path.join(platform, "rcx_patterns.rules")
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.arrivals:
        corner_arrivals(arguments)
        return
    random.seed(arguments.seed)
    from openroad import Design, Tech
    library = read_liberty([arguments.liberty])

    tech = Tech()
    for path in [arguments.liberty] + arguments.macro_liberty:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(arguments.frozen)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def center(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    # Macro boxes with their halo
    halo = MACRO_HALO * dbu
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append(((box.xMin() - halo) / dbu, (box.yMin() - halo) / dbu,
                           (box.xMax() + halo) / dbu, (box.yMax() + halo) / dbu))

    def distance(a, b):
        return detour_length(a, b, macros)

    # FROZEN TIMING
    # Arrival times at the slow corner on placement parasitics. They only
    # rank frozen nets against each other, so the wire estimate is enough.
    rc = arguments.rc or os.path.join(platform, "setRC.tcl")
    design.evalTclString(f"read_sdc {arguments.sdc}")
    design.evalTclString(f"source {rc}")
    design.evalTclString("estimate_parasitics -placement")
    design.evalTclString("sta::find_timing")
    arrivals = {}

    def arrival(name):
        if name not in arrivals:
            net = block.findNet(name)
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
            times = pin_arrivals(design, drivers[0], "max").values() if drivers else [0.0]
            arrivals[name] = max(0.0, *times)
        return arrivals[name]

    def load_count(name):
        net = block.findNet(name)
        return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
            sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")

    old = frozen_netlist(block, library)
    new = synthesized_netlist(arguments.netlist, arguments.top,
                              [arguments.liberty] + arguments.macro_liberty, arguments.work)
    leaves = {}
    old_sim = Simulator(old, library, leaves)
    new_sim = Simulator(new, library, leaves)

    # Registers of both netlists by name
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if master in library and library[master][0] and "D" in pins and not SPARE.match(name):
                found.setdefault(netlist.key(name), name)
        return found

    old_registers = registers(old)
    new_registers = registers(new)

    # Changed registers and outputs
    # Scan and test ports are held low, so a frozen scan flop is compared by
    # its functional D.
    targets = []
    for key, name in sorted(new_registers.items()):
        net = new.cells[name][1]["D"]
        if key not in old_registers:
            targets.append(("new", key, name, net))
            continue
        old_net = old.cells[old_registers[key]][1].get("D")
        if old_net is None or new_sim.value(net) != old_sim.value(old_net) \
                or new_sim.support(net) != old_sim.support(old_net):
            targets.append(("changed", key, name, net))
    for port, net in sorted(new.outputs.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted_ports):
            continue
        if port in old.outputs and new_sim.value(net) != old_sim.value(old.outputs[port]):
            targets.append(("output", port, None, net))
    for kind, key, _, _ in targets:
        print(f"eco_map: {kind} {key}")

    # A frozen register that the new netlist lacks means that the netlist was
    # not synthesized from the frozen RTL with the patch, and no spare patch can
    # remove a register.
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise RuntimeError(f"{len(removed)} frozen registers are not in the new netlist: {' '.join(removed[:8])}")

    # Every output port of this block leaves a register or an output buffer,
    # so a changed output means a changed register and is not patched here.
    outputs = [key for kind, key, _, _ in targets if kind == "output"]
    if outputs:
        raise RuntimeError(f"output ports change without a register: {' '.join(outputs[:8])}")

    # Frozen nets by signature
    # Spare outputs and tie nets are never taken as cut points.
    # A match also needs the same support, since rare decodes can share a
    # random-pattern value.
    by_signature = collections.defaultdict(list)
    for net in sorted(old.driver, key=lambda n: (n.startswith("net"), len(n), n)):
        cell, pin = old.driver[net]
        if cell is not None and (SPARE.match(cell) or old.cells[cell][0].startswith("sg13g2_tie")):
            continue
        value = old_sim.value(net)
        if value in (0, MASK):
            continue
        by_signature[value].append(net)

    # Of several frozen copies of a signal (a buffer tree), the cut takes one
    # with room for another load, and of those the earliest.
    def copies(value, support):
        return [candidate for candidate in by_signature.get(value, []) if old_sim.support(candidate) == support]

    def frozen_match(value, net):
        found = copies(value, new_sim.support(net))
        return min(found, key=lambda name: (load_count(name) >= FANOUT_LIMIT, arrival(name)), default=None)

    # Patch cones
    # Each cone is walked back from its target and cut at the first net whose
    # value matches a frozen net, or its complement. Every target keeps its own
    # cone and its own patch ports, so that no gate is shared by two targets
    # that may lie far apart (the two sets of a lane share acc_pd).
    new_flops = {key: name for kind, key, name, _ in targets if kind == "new"}
    new_flop_q = {}
    for key, name in new_flops.items():
        for pin, net in new.cells[name][1].items():
            if pin in ("Q", "Q_N"):
                new_flop_q[net] = (key, pin)
    changed_nets = {target for kind, _, _, target in targets if kind == "changed"}

    def walk(target):
        cuts = {}
        cells = []
        flop_inputs = set()
        seen = set()
        stack = [target]
        while stack:
            net = stack.pop()
            if net in seen or net in ("<0>", "<1>"):
                continue
            seen.add(net)
            if net in new_flop_q:
                flop_inputs.add(net)
                continue
            value = new_sim.value(net)
            if net not in changed_nets:
                # A signal and its complement are both cuts, and the one with
                # room for another load wins (u_regs/ar_held has 8).
                matches = [(match, inverted) for match, inverted in
                           ((frozen_match(value, net), False), (frozen_match(~value & MASK, net), True))
                           if match is not None]
                if matches:
                    cuts[net] = min(matches, key=lambda item: load_count(item[0]) >= FANOUT_LIMIT)
                    continue
            source = new.driver.get(net)
            if source is None or source[0] is None:
                raise RuntimeError(f"cone reaches {net} with no frozen match")
            cell = source[0]
            if new_sim.is_leaf(cell):
                raise RuntimeError(f"cone reaches register {cell} with no frozen match")
            cells.append(cell)
            master, pins = new.cells[cell]
            stack.extend(pins[name] for name, (direction, _) in library[master][1].items()
                         if direction == "input" and pins.get(name))
        return cuts, cells, flop_inputs

    cones = [walk(target) for _, _, _, target in targets]
    print(f"eco_map: {sum(len(cells) for _, cells, _ in cones)} synthesized cells in the patch, "
          f"{sum(len(cuts) for cuts, _, _ in cones)} cut nets")

    # TIGHTER CUTS
    # Synthesis of the patched netlist can rebuild a signal that the frozen
    # netlist already carries, as bit 31 of a sum rebuilt from the adder's
    # carries, and the walk then cuts deep inside the frozen adder. A frozen
    # net in the fanout of the cut replaces the cut nets that it makes
    # redundant, as long as the target stays a function of the cut on every
    # pattern and keeps its support. The target is then built from its truth
    # table, which is taken only when every input combination occurs on the
    # patterns. Cones that read a new register keep their synthesized cells.
    frozen_sinks = collections.defaultdict(list)
    for name, (master, pins) in old.cells.items():
        if master in library and not library[master][0] and not SPARE.match(name):
            for pin, (direction, _) in library[master][1].items():
                if direction == "input" and pins.get(pin):
                    frozen_sinks[pins[pin]].append(name)

    supports = {}

    def frozen_support(net):
        if net not in supports:
            supports[net] = old_sim.support(net)
        return supports[net]

    def fanout(nets, depth):
        found = set()
        front = set(nets)
        for _ in range(depth):
            following = set()
            for net in front:
                for cell in frozen_sinks.get(net, []):
                    master, pins = old.cells[cell]
                    following.update(pins[pin] for pin, (direction, _) in library[master][1].items()
                                     if direction == "output" and pins.get(pin))
            following -= found
            found |= following
            front = following
        return found

    def tighten(target, cuts):
        value = new_sim.value(target)
        goal = new_sim.support(target)
        chosen = sorted({frozen_name for frozen_name, _ in cuts.values()})
        result = None
        improved = True
        while improved:
            improved = False
            candidates = [net for net in fanout(chosen, FANOUT_DEPTH) - set(chosen)
                          if net in old.driver and old_sim.value(net) not in (0, MASK)]
            candidates = [net for net in candidates if frozen_support(net) <= goal and load_count(net) < FANOUT_LIMIT]
            for candidate in sorted(candidates, key=lambda n: (arrival(n), -len(frozen_support(n)), n)):
                trial = chosen + [candidate]
                for net in chosen:
                    fewer = [other for other in trial if other != net]
                    if truth_table(value, [old_sim.value(other) for other in fewer]) is not None:
                        trial = fewer
                if len(trial) >= len(chosen) or candidate not in trial:
                    continue
                # A smaller cut must not arrive later than the nets that it
                # replaces. Bit 31 of a sum replaces the carry into it and
                # the bit's own inputs, but comes one XOR later.
                replaced = [net for net in chosen if net not in trial]
                if arrival(candidate) > max(arrival(net) for net in replaced) + 0.05:
                    continue
                table = truth_table(value, [old_sim.value(net) for net in trial])
                if len(table) < 1 << len(trial) or frozenset().union(*map(frozen_support, trial)) != goal:
                    continue
                chosen = trial
                result = (trial, table)
                improved = True
                break
        return result

    def driver_place(name):
        units = block.getDbUnitsPerMicron()
        net = block.findNet(name)
        boxes = [iterm.getInst().getBBox() for iterm in net.getITerms() if iterm.isOutputSignal()]
        boxes += [bterm.getBBox() for bterm in net.getBTerms()]
        return ((boxes[0].xMin() + boxes[0].xMax()) / 2 / units, (boxes[0].yMin() + boxes[0].yMax()) / 2 / units)

    # An input that arrives well ahead of the cone's latest one can come from
    # any copy of its signal, so it takes the copy nearest the late inputs.
    # The add_valid flop of a pair otherwise feeds the detect from 400 um.
    def late_inputs(inputs):
        latest = max(arrival(name) for name in inputs)
        return [name for name in inputs if arrival(name) >= latest - LATE_WINDOW]

    # A frozen net that takes a new load is routed again as a whole, so a
    # copy whose whole tree would pass the antenna reach of its smallest gate
    # is preferred over a nearer one, and otherwise the copy that misses by
    # the least. The nearest copy of lane 0's set 1 add_valid is a 890 um
    # repeater net that broke the rule once routed again.
    def reach_excess(name, anchor):
        net = block.findNet(name)
        pins = [driver_place(name)] + [center(iterm.getInst()) for iterm in net.getITerms() if iterm.isInputSignal()]
        areas = [gate_area(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                 if iterm.isInputSignal()]
        length = max(added_length(pins[:1], pins[1:]), routed_length(net) / dbu)
        return max(0.0, length + added_length(pins, [anchor], distance) - reach(min(areas, default=math.inf)))

    def nearby_copies(inputs, table):
        late = late_inputs(inputs)
        anchor = [driver_place(name) for name in late]
        anchor = (sum(p[0] for p in anchor) / len(anchor), sum(p[1] for p in anchor) / len(anchor))
        chosen = []
        for name in inputs:
            if name in late:
                chosen.append(name)
                continue
            found = [copy for copy in copies(old_sim.value(name), frozen_support(name))
                     if copy == name or load_count(copy) < FANOUT_LIMIT]
            chosen.append(min(found, key=lambda copy: (reach_excess(copy, anchor), distance(driver_place(copy), anchor))))
        return chosen, table

    tightened = {}
    late_nets = set()
    for index, ((_, key, _, target), (cuts, _, flop_inputs)) in enumerate(zip(targets, cones)):
        if flop_inputs:
            continue
        if len(cuts) > 1:
            late_nets.update(late_inputs(sorted({frozen_name for frozen_name, _ in cuts.values()})))
        if len(cuts) < 3:
            continue
        found = tighten(target, cuts)
        if found is not None:
            tightened[index] = nearby_copies(*found)
            late_nets.update(late_inputs(tightened[index][0]))
            print(f"eco_map: {key} cut on {len(found[0])} frozen nets instead of {len(cuts)}: " +
                  " ".join(f"{name} ({arrival(name):.2f} ns)" for name in tightened[index][0]))

    # LOCAL PARTS
    # Mapped as one function, the detect mixes inputs from both adders of a
    # pair in its first gates, and one adder's bit 31 crosses to the other and
    # back. Inputs whose drivers lie close together are split off as a function
    # of their own when the truth table allows it (at most two distinct rows of
    # the decomposition chart). Each part is mapped apart, so its gates sit
    # beside its inputs and only its one output crosses.
    def clusters(names):
        groups = []
        for name in names:
            point = driver_place(name)
            joined = [group for group in groups
                      if any(math.dist(point, driver_place(other)) <= CLUSTER_RADIUS for other in group)]
            merged = [name] + [other for group in joined for other in group]
            groups = [group for group in groups if group not in joined] + [merged]
        return groups

    def parts_of(inputs, table):
        """Parts as (output, inputs, table): the last one drives the target,
        and an input named part:N is the output of part N."""
        found = late_split(inputs, table, late_inputs(inputs))
        if found is not None:
            return found[0] + [("target", found[1], found[2])]
        parts = []
        for group in clusters(inputs):
            if len(group) < 2 or len(group) == len(inputs):
                continue
            found = split_off(inputs, table, group)
            if found is None:
                continue
            part, free, rest = found
            parts.append((f"part:{len(parts)}", group, part))
            inputs, table = [f"part:{len(parts) - 1}"] + free, rest
        parts.append(("target", inputs, table))
        return parts

    # Patch as generic logic
    # Patch inputs are frozen nets (c*) and the new flops' outputs (q*). A
    # frozen net or flop that feeds several cones has one port for each.
    input_source = {}
    output_target = {}
    part_outputs = []
    kept = set()
    wires = []
    body = []
    for index, ((kind, key, _, target), (cuts, cells, flop_inputs)) in enumerate(zip(targets, cones)):
        output = f"t{index}"
        output_target[output] = (kind, key)
        if index in tightened:
            part_port = {}
            for name, inputs, table in parts_of(*tightened[index]):
                ports = []
                for input_name in inputs:
                    ports.append(f"{'p' if input_name in part_port else 'c'}{len(input_source)}")
                    input_source[ports[-1]] = ("part", part_port[input_name]) if input_name in part_port \
                        else ("frozen", input_name)
                terms = [" & ".join(("" if row >> bit & 1 else "~") + port for bit, port in enumerate(ports))
                         for row, hit in sorted(table.items()) if hit]
                expression = " | ".join(f"({term})" for term in terms) or "1'b0"
                if name != "target":
                    part_port[name] = f"h{len(part_port)}_{index}"
                    part_outputs.append(part_port[name])
                body.append(f"  assign {output if name == 'target' else part_port[name]} = {expression};")
            continue
        identifiers = {}

        def identifier(net):
            if net == "<0>":
                return "1'b0"
            if net == "<1>":
                return "1'b1"
            return identifiers.setdefault(net, f"n{index}_{len(identifiers)}")

        for net, (frozen_name, inverted) in sorted(cuts.items()):
            port = f"c{len(input_source)}"
            input_source[port] = ("frozen", frozen_name)
            body.append(f"  assign {identifier(net)} = {'~' if inverted else ''}{port};")
        for net in sorted(flop_inputs):
            flop_key, pin = new_flop_q[net]
            port = f"q{len(input_source)}"
            input_source[port] = ("flop", flop_key)
            body.append(f"  assign {identifier(net)} = {'~' if pin == 'Q_N' else ''}{port};")
        body.append(f"  assign {output} = {identifier(target)};")
        # A signal of the RTL inside the cone (a pair's detect, a lane's OR)
        # stays a net of the mapped patch, so that ABC keeps each pair's
        # gates apart and the placement can stand them beside their inputs.
        for cell in cells:
            for pin, net in new.cells[cell][1].items():
                if net in new.signals and net != target and library[new.cells[cell][0]][1].get(pin, ("",))[0] == "output":
                    kept.add(identifier(net))
        for cell in cells:
            master, pins = new.cells[cell]
            names = {name: identifier(pins.get(name, "<0>")) for name in library[master][1]}
            for pin, (direction, function) in library[master][1].items():
                if direction == "output" and pins.get(pin):
                    body.append(f"  assign {identifier(pins[pin])} = {verilog_function(function, names)};")
        wires += identifiers.values()
    ports = list(input_source) + list(output_target) + part_outputs
    lines = [f"module eco_patch ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in input_source]
    lines += [f"  output {port};" for port in list(output_target) + part_outputs]
    lines += [f"  {'(* keep *) ' if name in kept else ''}wire {name};" for name in wires]
    lines += body + ["endmodule"]
    patch_path = os.path.join(arguments.work, "eco_patch.v")
    open(patch_path, "w").write("\n".join(lines) + "\n")

    # Mapping onto the spare kinds
    spare_lib = os.path.join(arguments.work, "spare_cells.lib")
    spare_liberty(arguments.liberty, SPARE_GATES, spare_lib)
    mapped_path = os.path.join(arguments.work, "eco_patch_mapped.json")
    subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "eco_patch_yosys.log"), "-p",
                    f"read_verilog {patch_path}; synth -flatten -top eco_patch; "
                    f"abc -liberty {spare_lib}; opt_clean -purge; stat -liberty {spare_lib}; "
                    f"write_json {mapped_path}"], check=True)
    module = json.load(open(mapped_path))["modules"]["eco_patch"]

    # Ports of one frozen net or flop become one net again, and a part's
    # output drives the inputs that read it.
    same_source = {}
    alias = {}
    for port, entry in module["ports"].items():
        if port in input_source and input_source[port][0] == "part":
            alias[entry["bits"][0]] = module["ports"][input_source[port][1]]["bits"][0]
        elif port in input_source:
            alias[entry["bits"][0]] = same_source.setdefault(input_source[port], entry["bits"][0])
    port_of_bit = collections.defaultdict(list)
    for port, entry in module["ports"].items():
        port_of_bit[alias.get(entry["bits"][0], entry["bits"][0])].append(port)

    # Frozen nets for the patch's ports
    def group_of(inst):
        return SPARE.match(inst.getName()).group(0)

    free = collections.defaultdict(list)
    spare_groups = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not SPARE.match(inst.getName()) or master not in SPARE_GATES + (SPARE_FLOP,):
            continue
        spare_groups[group_of(inst)].append(inst)
        if master == SPARE_FLOP:
            source = inst.findITerm("D").getNet()
            driver = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()] if source else []
            if driver and driver[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                free[master].append(inst)
        else:
            output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
            net = output.getNet()
            if net is None or not any(iterm.isInputSignal() for iterm in net.getITerms()):
                free[master].append(inst)

    def net_place(name):
        net = block.findNet(name)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return [center(iterm.getInst())]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            return [((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)]
        raise RuntimeError(f"frozen net {name} has no driver")

    # SPARE COVERAGE
    # A group counts while none of its cells is in use, and a row point is
    # covered when some cell of such a group lies within the radius.
    rows = [box_of(row.getBBox()) for row in block.getRows()]

    def coverage():
        idle = {inst.getName() for cells in free.values() for inst in cells}
        boxes = [[box_of(inst.getBBox())] for cells in spare_groups.values()
                 if all(inst.getName() in idle for inst in cells) for inst in cells]
        count = sum(all(inst.getName() in idle for inst in cells) for cells in spare_groups.values())
        return count, radius_needed(rows, boxes, COVERAGE_RADIUS * dbu) / dbu

    free_groups, farthest = coverage()
    print(f"eco_map: before the patch {free_groups} of {len(spare_groups)} spare groups wholly free, "
          f"farthest row point {farthest:.1f} um")

    # A cell in a group that the patch already uses costs nothing extra, one
    # that opens a group GROUP_COST, and one whose group's loss leaves a row
    # point uncovered COVER_COST more, so that it is taken only when nothing
    # else fits within that distance. Taking a group changes the cover only
    # for the groups that reach its row lines.
    idle = {inst.getName() for cells in free.values() for inst in cells}
    cover = RowCover(rows, {group: [box_of(inst.getBBox()) for inst in cells] for group, cells in spare_groups.items()
                            if all(inst.getName() in idle for inst in cells)}, COVERAGE_RADIUS * dbu)
    sharing = collections.defaultdict(set)
    for line in cover.lines:
        reaching = [cover.keys[index] for index in line[5].tolist()]
        for group in reaching:
            sharing[group].update(reaching)
    opened = set()
    cover_kept = {}
    uncovering = []

    def keeps_cover(group):
        if group in opened or group not in sharing:
            return True
        if group not in cover_kept:
            cover_kept[group] = cover.keeps_cover(group, opened)
        return cover_kept[group]

    def open_group(inst):
        group = group_of(inst)
        if group in opened:
            return
        if not keeps_cover(group):
            uncovering.append(group)
            print(f"eco_map: {inst.getName()} opens {group.rstrip('_')}, whose loss leaves row points uncovered")
        opened.add(group)
        for other in sharing.get(group, ()):
            cover_kept.pop(other, None)

    # STAND-IN KINDS
    # A spare gate with every input on one net can serve as an inverter or a
    # buffer, which lets the patch take more of its cells from one group.
    def tied_function(kind):
        pins = library[kind][1]
        inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
        output = [name for name, (direction, _) in pins.items() if direction == "output"][0]
        value = python_function(pins[output][1])({name: 0b10 for name in inputs}) & 0b11
        return {0b01: "sg13g2_inv_1", 0b10: "sg13g2_buf_1"}.get(value)

    stand_ins = {master: [master] for master in SPARE_GATES}
    for kind in SPARE_GATES:
        role = tied_function(kind)
        if role is not None and role != kind:
            stand_ins[role].append(kind)

    # Placement graph of the patch: its gates and new flops move, the frozen
    # cut nets and target registers stay.
    gates = {}
    for name, cell in module["cells"].items():
        gates[name] = (cell["type"], {pin: alias.get(bits[0], bits[0]) for pin, bits in cell["connections"].items()})
    fixed = collections.defaultdict(list)        # mapped bit -> frozen points
    frozen_net_of = {}                           # mapped bit -> frozen net name
    flop_bit = {}
    target_bit = {}
    for bit, ports in port_of_bit.items():
        for port in ports:
            if port in input_source and input_source[port][0] == "frozen":
                frozen_net_of[bit] = input_source[port][1]
                fixed[bit] = net_place(input_source[port][1])
            elif port in input_source and input_source[port][0] == "flop":
                flop_bit[input_source[port][1]] = bit
    for bit, ports in port_of_bit.items():
        for port in ports:
            if port not in output_target:
                continue
            kind, key = output_target[port]
            if not isinstance(bit, int):
                raise RuntimeError(f"the mapped patch drives {key} with a constant")
            target_bit[key] = (kind, bit)
            if kind == "changed":
                fixed[bit].append(center(block.findInst(old_registers[key])))

    # Unloaded cells
    # The keep on RTL signals stays for ABC, and a cell whose output reaches
    # no load once the ports are joined onto frozen nets is dropped here.
    directions = {master: {pin: direction for pin, (direction, _) in library[master][1].items()}
                  for master, _ in gates.values()}
    dropped = unloaded_cells(gates, directions, {bit for _, bit in target_bit.values()})
    for name in dropped:
        del gates[name]
    if dropped:
        print(f"eco_map: {len(dropped)} mapped cells drive no load and are dropped: {' '.join(dropped)}")

    position = {}
    movable = list(gates) + [f"flop:{key}" for key in new_flops]

    def pins_of(node):
        if node.startswith("flop:"):
            key = node[5:]
            return [flop_bit[key], target_bit[key][1]] if key in flop_bit else [target_bit[key][1]]
        return list(gates[node][1].values())

    # A new register whose cone starts at frozen nets alone and ends late (a
    # capture of bit 31 of a base, after the select's buffer tree) is placed
    # by that cone and not by its loads, because its output has the next
    # whole cycle. One whose inputs arrive early (add_valid, acc_pd[31]) has
    # most of the cycle left on its input side and is placed by its loads.
    # Placed at its driver, lane 0's acc_pd[31] capture for set 0 sat south
    # of the macro strip, 500 um from that set's detect.
    local_flops = {f"flop:{key}" for (kind, key, _, _), (_, _, flop_inputs) in zip(targets, cones)
                   if kind == "new" and not flop_inputs}

    def by_cone(node):
        return node in local_flops and node in long_path

    members = collections.defaultdict(list)
    for node in movable:
        for bit in pins_of(node):
            members[bit].append(node)
    everything = [point for points in fixed.values() for point in points]
    start = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    for node in movable:
        position[node] = start

    # The late inputs of a cone weigh four times as much as the others, so
    # that its last gates and its flop sit at the end of the late path.
    def weight(bit):
        return 4.0 if frozen_net_of.get(bit) in late_nets else 1.0

    def relax(rounds):
        for _ in range(rounds):
            for node in movable:
                if node in placed:
                    continue
                points = []
                for bit in [target_bit[node[5:]][1]] if by_cone(node) else \
                        [flop_bit[node[5:]]] if node in local_flops and node[5:] in flop_bit else pins_of(node):
                    points += [(point, weight(bit)) for point in fixed.get(bit, [])]
                    points += [(position[other], 1.0) for other in members[bit] if other != node]
                if points:
                    total = sum(w for _, w in points)
                    position[node] = (sum(p[0] * w for p, w in points) / total, sum(p[1] * w for p, w in points) / total)

    def take(master, point, fits=None, bonus=None):
        candidates = []
        for kind in stand_ins.get(master, [master]):
            for inst in free[kind]:
                place = center(inst)
                if fits is not None and not fits(inst):
                    continue
                cost = math.hypot(place[0] - point[0], place[1] - point[1])
                cost += 0.0 if group_of(inst) in opened else GROUP_COST
                if kind != master:
                    cost += STAND_IN_COST
                if bonus is not None:
                    cost -= bonus(inst)
                candidates.append((cost, group_of(inst), (kind, inst)))
        best = cover_choice(candidates, keeps_cover)
        return None if best is None else (best[0], *best[2])

    def reserve(choice):
        _, kind, inst = choice
        free[kind].remove(inst)
        open_group(inst)
        return kind, inst

    placed = {}
    kinds = {}

    # One-cycle neighbours of each new register: the frozen nets and new
    # registers that its cone reads, and the registers that read it.
    frozen_inputs = {}
    sources = {}
    readers = collections.defaultdict(list)
    for index, ((kind, key, _, _), (cuts, _, flop_inputs)) in enumerate(zip(targets, cones)):
        frozen_inputs[key] = tightened[index][0] if index in tightened else \
            sorted({frozen_name for frozen_name, _ in cuts.values()})
        sources[key] = sorted({new_flop_q[net][0] for net in flop_inputs} - {key})
        for source in sources[key]:
            readers[source].append(key)

    # Long paths
    # The quick STA's arrivals count the launching clock, so the bound
    # moves with the tree's insertion delay.
    period, hold_uncertainty = clock_figures(open(arguments.sdc).read())
    early_derate, late_derate = timing_derates(open(arguments.sdc).read())
    quick_clocks = [pin_arrivals(design, inst.findITerm("CLK"), "max")["rise"] for inst in free[SPARE_FLOP]]
    long_bound = late_start(quick_clocks, period)
    long_path = {f"flop:{key}" for kind, key, _, _ in targets
                 if kind == "new" and max(map(arrival, frozen_inputs[key]), default=0.0) > long_bound}
    print(f"eco_map: spare flop clocks at slow (quick STA) {min(quick_clocks):.2f} to {max(quick_clocks):.2f} ns, "
          f"mean {sum(quick_clocks) / len(quick_clocks):.2f} ns, so inputs after {long_bound:.2f} ns are late "
          f"({len(long_path)} flops on long paths): " + " ".join(sorted(node[5:] for node in long_path)))

    # Copies for bare captures
    # An early capture whose D is a bare wire from a frozen net may read any
    # copy of that signal, such as one behind a frozen hold delay cell. A
    # late one (bit 31 of a base) keeps the earliest copy for setup.
    wire_copies = {}
    for index, ((kind, key, _, _), (cuts, cells, flop_inputs)) in enumerate(zip(targets, cones)):
        if kind != "new" or cells or flop_inputs or index in tightened or len(cuts) != 1 \
                or f"flop:{key}" in long_path:
            continue
        name, inverted = next(iter(cuts.values()))
        if not inverted:
            wire_copies[key] = [copy for copy in copies(old_sim.value(name), frozen_support(name))
                                if copy == name or load_count(copy) < FANOUT_LIMIT]

    # Both corners on the extracted layout, one child session each
    libraries = {
        "slow": (arguments.liberty, arguments.macro_liberty),
        "fast": (arguments.fast_liberty or corner_file(arguments.liberty),
                 arguments.fast_macro_liberty if arguments.fast_macro_liberty is not None else
                 [corner_file(path) for path in arguments.macro_liberty]),
    }
    request_path = os.path.join(arguments.work, "arrival_request.json")
    nets = {name for names in list(frozen_inputs.values()) + list(wire_copies.values()) for name in names}

    # The register that launches an input through buffers alone has a clock
    # path to compare with the capture's. Any other input shares none.
    def launch_clock(name):
        net, _ = trace_back(block.findNet(name))
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
        if outputs and outputs[0].getInst().findITerm("CLK") is not None:
            return clock_path(outputs[0].getInst().findITerm("CLK"))
        return []

    launch_paths = {name: launch_clock(name) for name in nets}
    flop_paths = {inst.getName(): clock_path(inst.findITerm("CLK")) for inst in free[SPARE_FLOP]}
    tree_pins = {pin for path in list(launch_paths.values()) + list(flop_paths.values()) for pin in path}
    json.dump({"flops": sorted(flop_paths), "nets": sorted(nets), "pins": sorted(tree_pins)},
              open(request_path, "w"), indent=1)
    children = {}
    for corner in CORNERS:
        liberty, macro_files = libraries[corner]
        log = open(os.path.join(arguments.work, f"{corner}_sta.log"), "w")
        children[corner] = (subprocess.Popen(
            ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", os.path.abspath(__file__),
             "--", "--frozen", arguments.frozen, "--netlist", arguments.netlist,
             "--liberty", liberty, "--macro-liberty", *macro_files, "--sdc", arguments.sdc,
             "--rcx-rules", arguments.rcx_rules, "--work", arguments.work, "--changes", arguments.changes,
             "--corner", corner, "--rc-scale", str(RC_SCALE[corner]),
             "--arrivals", request_path, os.path.join(arguments.work, f"{corner}_arrivals.json")],
            stdout=log, stderr=subprocess.STDOUT), log)
    measured = {}
    for corner, (child, log) in children.items():
        child.wait()
        log.close()
        result_path = os.path.join(arguments.work, f"{corner}_arrivals.json")
        if child.returncode != 0 or not os.path.exists(result_path):
            raise RuntimeError(f"the {corner} corner's timing failed, see {log.name}")
        measured[corner] = json.load(open(result_path))
        clocks = list(measured[corner]["clock"].values())
        print(f"eco_map: {corner} corner timed on the extracted frozen layout with {libraries[corner][0]}: "
              f"spare flop clocks {min(clocks):.2f} to {max(clocks):.2f} ns, mean {sum(clocks) / len(clocks):.2f} ns, "
              f"derates {early_derate} and {late_derate}")

    # CLOCK LEAVES
    # A flop on a long path takes a late clock for setup. Every flop must
    # also keep hold at slow and at fast alike, since its shortest path may
    # be a wire from a frozen flop (a pair's capture of acc_pd[31]). The
    # data's arrival counts the frozen path, or a new register's early
    # clock and CLOCK_TO_Q, then GATE_DELAY for each patch gate on the way
    # and WIRE_DELAY for the straight distance from the input's driver. The
    # capture is judged on its late clock. The late leaf of a detect flop
    # fed from acc_p[28] missed hold by 0.013 ns at fast, and with the rule
    # at slow alone lane 0's acc_pd[31] capture missed by 0.060 ns at fast,
    # since lane 0's gated clock runs 0.54 ns ahead there.
    def clock_arrival(inst, corner):
        return measured[corner]["clock"][inst.getName()]

    def launch_arrival(inst, corner):
        return measured[corner]["launch"][inst.getName()]

    def data_arrival(name, corner):
        return measured[corner]["data"][name]

    slow_clocks = list(measured["slow"]["clock"].values())
    mean_clock = sum(slow_clocks) / len(slow_clocks)

    # Least number of patch gates from each input of a new flop to its D
    gate_of = {}
    for node, (master, pins) in gates.items():
        for pin, bit in pins.items():
            if library[master][1][pin][0] == "output":
                gate_of[bit] = node
    bit_of_net = {name: bit for bit, name in frozen_net_of.items()}

    def gate_levels(key):
        found = {target_bit[key][1]: 0}
        front = [target_bit[key][1]]
        while front:
            following = []
            for bit in front:
                if bit not in gate_of:
                    continue
                master, pins = gates[gate_of[bit]]
                for pin, source in pins.items():
                    if library[master][1][pin][0] == "input" and source not in found:
                        found[source] = found[bit] + 1
                        following.append(source)
            front = following
        return found

    levels = {key: gate_levels(key) for key in new_flops}

    def shared_pessimism(capture, launch, corner):
        pin = common_pin(flop_paths[capture.getName()], launch)
        return 0.0 if pin is None else measured[corner]["shared"][pin]

    def keeps_hold(key, inst, names):
        for corner in CORNERS:
            data = [(data_arrival(name, corner), driver_place(name), levels[key].get(bit_of_net.get(name), 0),
                     shared_pessimism(inst, launch_paths[name], corner)) for name in names]
            data += [(launch_arrival(placed[f"flop:{source}"], corner) + CLOCK_TO_Q[corner],
                      position[f"flop:{source}"], levels[key].get(flop_bit.get(source), 0),
                      shared_pessimism(inst, flop_paths[placed[f"flop:{source}"].getName()], corner))
                     for source in sources[key]]
            if not holds(clock_arrival(inst, corner), data, center(inst), corner, hold_uncertainty):
                return False
        return True

    def hold_safe(node):
        key = node[5:]
        if key in wire_copies:
            return lambda inst: any(keeps_hold(key, inst, [name]) for name in wire_copies[key])
        return lambda inst: keeps_hold(key, inst, frozen_inputs[key])

    # A bare capture then reads the nearest copy that keeps hold at its flop,
    # so that its new branch stays by its own pair (lane 0's acc_pd[31] has
    # a hold delay cell at each set).
    capture_source = {}

    def pin_places(name):
        return [center(iterm.getInst()) for iterm in block.findNet(name).getITerms()]

    def choose_copy(node):
        key = node[5:]
        place = center(placed[node])
        kept = [name for name in wire_copies[key] if keeps_hold(key, placed[node], [name])]
        best = min(kept, key=lambda name: (reach_excess(name, place) > 0,
                                           min(distance(point, place) for point in pin_places(name))))
        if best != frozen_inputs[key][0]:
            print(f"eco_map: {key} reads {best} instead of {frozen_inputs[key][0]}")
            capture_source[key] = best
            frozen_inputs[key] = [best]

    # A spare flop's output is the scan input of the next flop on its chain,
    # and that net is routed again as a whole once the patch loads it. A
    # flop whose scan net already runs past the antenna reach of its sinks
    # is not taken: the detect flop on spare_242, with a 446 um scan net to
    # spare_238's SCD, broke the rule on Metal3 (ratio 267).
    def scan_fits(inst):
        net = inst.findITerm("Q").getNet()
        if net is None:
            return True
        areas = [gate_area(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                 if iterm.isInputSignal()]
        return routed_length(net) / dbu <= reach(min(areas, default=math.inf))

    # A flop whose nearest hold-safe choice lies more than HOLD_DETOUR
    # farther out takes the nearest one and a spare buffer in front of D.
    # A register between new registers sits at the balance of its one-cycle
    # runs, where 40 um of run costs about what the buffer does. Allowed
    # 150 um, the flag moved off that balance for hold on the Release 1.0
    # layout and lost 0.55 ns of setup from lane 1's relay.
    hold_buffered = set()

    def nearest(master, node):
        if not node.startswith("flop:"):
            choice = take(master, position[node])
        else:
            bonus = (lambda inst: RUN_SPEED * (clock_arrival(inst, "slow") - mean_clock)) if node in long_path else None
            hold_fits = hold_safe(node)
            choice = take(master, position[node], fits=lambda inst: scan_fits(inst) and hold_fits(inst), bonus=bonus)
            anywhere = take(master, position[node], fits=scan_fits, bonus=bonus)
            detour = HOLD_DETOUR if node in local_flops else PIPELINE_DETOUR
            if choice is None or (anywhere is not None and choice[0] > anywhere[0] + detour):
                choice = anywhere
                hold_buffered.add(node)
        if choice is None:
            raise RuntimeError(f"no free spare for {master}")
        kinds[node], placed[node] = reserve(choice)
        position[node] = center(placed[node])
        if node[5:] in wire_copies and node not in hold_buffered:
            choose_copy(node)

    # PIPELINE PLACES
    # A new register that reads other new registers (a lane's stage, the
    # flag) has one cycle from each of its sources and to each of its
    # readers, so it takes the spare flop whose longest straight distance to
    # them is the shortest. Where the register's cone has logic (a pair's
    # detect and the lane's OR, the flag's OR and clear), a source's
    # distance counts SOURCE_WEIGHT times, and a relay with no logic stands
    # halfway. Counted once, lane 0's stage stood 750 um from its set 0 and
    # missed by 0.86 ns in a quick STA. The places are found again while
    # neighbours move. The distances are straight, because the one-channel
    # detour sends lane 0's runs round the die edge, which the router does
    # not do.
    def neighbours(key):
        points = [position[f"flop:{source}"] for source in sources[key]]
        points += [driver_place(name) for name in frozen_inputs[key]]
        inputs = len(points)
        points += [position[f"flop:{reader}"] if reader in new_flops else center(block.findInst(old_registers[reader]))
                   for reader in readers[key] if reader != key]
        weight = SOURCE_WEIGHT if cones[[target[1] for target in targets].index(key)][1] else 1.0
        return points, [weight] * inputs + [1.0] * (len(points) - inputs)

    relax(200)
    for key in sorted(new_flops):
        if by_cone(f"flop:{key}"):
            nearest(SPARE_FLOP, f"flop:{key}")
    relax(200)
    for key in sorted(new_flops):
        if f"flop:{key}" in local_flops and not by_cone(f"flop:{key}"):
            nearest(SPARE_FLOP, f"flop:{key}")
    pipeline = [key for key in sorted(new_flops) if f"flop:{key}" not in local_flops]
    spare_places = [center(inst) for inst in free[SPARE_FLOP]]
    for _ in range(4):
        for key in pipeline:
            position[f"flop:{key}"] = minimax_place(spare_places, *neighbours(key))
    while pipeline:
        ready = [key for key in pipeline if all(f"flop:{source}" in placed for source in sources[key])] or pipeline
        nearest(SPARE_FLOP, f"flop:{ready[0]}")
        pipeline.remove(ready[0])
    relax(200)
    order = sorted(gates, key=lambda n: (len(stand_ins[gates[n][0]]) > 1, -len([b for b in pins_of(n) if b in fixed])))
    for node in order:
        nearest(gates[node][0], node)
        relax(20)

    # Hold buffers
    new_bits = []
    hold_bits = {}
    for node in sorted(hold_buffered):
        key = node[5:]
        choice = take("sg13g2_buf_1", position[node])
        if choice is None:
            print(f"eco_map: warning: no free spare buffer for the hold of {key}")
            continue
        hold_bits[key] = ("buffer", len(new_bits))
        new_bits.append(hold_bits[key])
        gates[f"hold:{key}"] = ("sg13g2_buf_1", {"A": target_bit[key][1], "X": hold_bits[key]})
        kinds[f"hold:{key}"], placed[f"hold:{key}"] = reserve(choice)
        print(f"eco_map: {key} takes {placed[f'hold:{key}'].getName()} in front of D for hold")

    # PIN CONNECTIONS
    # One entry for each pin that the patch drives or loads: instance, pin,
    # mapped bit. A stand-in gets the single input on all of its inputs.
    def spare_pins(kind, master, pins):
        if kind == master:
            return sorted(pins.items())
        source = [bit for pin, bit in pins.items() if library[master][1][pin][0] == "input"][0]
        target = [bit for pin, bit in pins.items() if library[master][1][pin][0] == "output"][0]
        return [(pin, target if direction == "output" else source)
                for pin, (direction, _) in sorted(library[kind][1].items()) if direction in ("input", "output")]

    def is_output(inst, pin):
        return inst.getMaster().findMTerm(pin).getIoType() == "OUTPUT"

    connections = []
    for node in sorted(gates, key=lambda n: placed[n].getName()):
        for pin, bit in spare_pins(kinds[node], *gates[node]):
            connections.append([placed[node], pin, bit])
    for key in new_flops:
        if key in capture_source:
            frozen_net_of[("copy", key)] = capture_source[key]
            connections.append([placed[f"flop:{key}"], "D", ("copy", key)])
        else:
            connections.append([placed[f"flop:{key}"], "D", hold_bits.get(key, target_bit[key][1])])
    for key, (kind, bit) in target_bit.items():
        if kind == "changed":
            connections.append([block.findInst(old_registers[key]), "D", bit])

    # ANTENNA REACH
    # A metal-only change can add no diode, so every new or rerouted branch
    # is kept short enough to pass the cumulative area ratio with no help
    # from the driver's diffusion. A longer net is broken by spare buffers.
    driver_point = {}
    for node in gates:
        for pin, bit in spare_pins(kinds[node], *gates[node]):
            if is_output(placed[node], pin):
                driver_point[bit] = center(placed[node])
    for key, bit in flop_bit.items():
        driver_point[bit] = center(placed[f"flop:{key}"])

    def frozen_pins(name):
        net = block.findNet(name)
        points = [center(iterm.getInst()) for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
        areas = [gate_area(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                 if iterm.isInputSignal()]
        return points, min(areas, default=math.inf)

    buffers = collections.Counter()

    def chain(base, points, area, far, room=math.inf, measure=distance):
        """Cheapest string of free spare buffers and inverter pairs from the
        net to the far sinks, each link within antenna reach, or None."""
        # A stand-in has every input on the net, so its gate areas add.
        spares = [(kind, inst, center(inst), role == "sg13g2_inv_1")
                  for role in ("sg13g2_buf_1", "sg13g2_inv_1") for kind in stand_ins[role] for inst in free[kind]]
        spare_area = [sum(gate_area(inst, iterm.getMTerm().getName()) for iterm in inst.getITerms()
                          if iterm.isInputSignal()) for _, inst, _, _ in spares]
        goal_area = min(gate_area(c[0], c[1]) for c in far)
        goal_points = [center(c[0]) for c in far]
        safe = [group_of(inst) in opened or keeps_cover(group_of(inst)) for _, inst, _, _ in spares]
        price = [BUFFER_COST + (0.0 if group_of(inst) in opened else GROUP_COST) + (0.0 if fine else COVER_COST)
                 for (_, inst, _, _), fine in zip(spares, safe)]

        # The first link loads the net itself, and a stand-in adds one load
        # for each of its inputs.
        def inputs_of(inst):
            return sum(1 for iterm in inst.getITerms() if iterm.isInputSignal())

        def search():
            cost = {}
            previous = {}
            queue = []
            for index, (_, inst, place, inverting) in enumerate(spares):
                if inputs_of(inst) > room:
                    continue
                if added_length(base, points + [place], measure) <= reach(min(area, spare_area[index])):
                    state = (index, inverting)
                    cost[state] = min(measure(place, b) for b in base) + price[index]
                    queue.append((cost[state], state))
            heapq.heapify(queue)
            done = set()
            while queue:
                value, state = heapq.heappop(queue)
                if state in done:
                    continue
                done.add(state)
                index, inverted = state
                place = spares[index][2]
                if not inverted and added_length([place], goal_points, measure) <= reach(goal_area):
                    path = []
                    while state is not None:
                        path.append(state[0])
                        state = previous.get(state)
                    return path[::-1]
                # A string never takes one spare twice, in either polarity.
                on_path = set()
                walk = state
                while walk is not None:
                    on_path.add(walk[0])
                    walk = previous.get(walk)
                for other, (_, inst, other_place, inverting) in enumerate(spares):
                    next_state = (other, inverted != inverting)
                    limit = link_limit(spares[index][0], spare_area[other])
                    if other in on_path or next_state in done or manhattan(place, other_place) > limit:
                        continue
                    length = measure(place, other_place)
                    if length > limit:
                        continue
                    step = value + length + price[other]
                    if step < cost.get(next_state, math.inf):
                        cost[next_state] = step
                        previous[next_state] = state
                        heapq.heappush(queue, (step, next_state))
            return None

        # Two new groups of one string may each keep the cover alone and
        # not together. The later one is then priced as uncovering and the
        # string is searched again.
        while True:
            path = search()
            if path is None:
                return None
            taken = set(opened)
            clash = None
            for index in path:
                group = group_of(spares[index][1])
                if group not in taken and safe[index] and group in sharing \
                        and not cover.keeps_cover(group, taken):
                    clash = group
                    break
                taken.add(group)
            if clash is None:
                return [spares[index][:2] for index in path]
            for index, (_, inst, _, _) in enumerate(spares):
                if group_of(inst) == clash:
                    safe[index] = False
                    price[index] += COVER_COST

    def split(bit, base, base_area, sinks, label, loads):
        order = sorted(sinks, key=lambda c: min(distance(center(c[0]), b) for b in base))
        kept, far = [], []
        area = base_area
        # Several patch cones may read one frozen net (both pairs of a lane
        # capture acc_pd[31]), and the net may carry 8 loads already, so the
        # sinks kept on the net stop at the fanout limit, with one load left
        # for the string to the others.
        most = len(order) if loads + len(order) <= FANOUT_LIMIT else FANOUT_LIMIT - loads - 1
        for connection in order:
            reduced = min(area, gate_area(connection[0], connection[1]))
            points = [center(c[0]) for c in kept] + [center(connection[0])]
            if not far and len(kept) < most and added_length(base, points, distance) <= reach(reduced):
                kept.append(connection)
                area = reduced
            else:
                far.append(connection)
        if not far:
            return
        # The far sinks go together behind one string when one buffer can
        # reach them all, and one at a time otherwise.
        groups = [far] if len(far) == 1 or chain(base, [center(c[0]) for c in kept], area, far) else \
            [[connection] for connection in far]
        for group in groups:
            room = FANOUT_LIMIT - loads - len(kept)
            path = chain(base, [center(c[0]) for c in kept], area, group, room)
            if path is None:
                path = chain(base, [center(c[0]) for c in kept], area, group)
                if path is not None:
                    print(f"eco_map: warning: the first link on {label} takes the net past {FANOUT_LIMIT} loads")
            if path is None and area < math.inf:
                # A frozen sink with a small gate (a hold delay cell) can leave
                # no spare within reach. The first link then counts on that
                # sink's own route to the driver, and the route's antenna
                # check has the last word.
                print(f"eco_map: warning: no spare within antenna reach of the frozen sinks of {label}")
                path = chain(base, [center(c[0]) for c in kept], math.inf, group)
            if path is None:
                # The patch can take every spare within reach of a sink once
                # the reach counts the detours round the macros. The string is
                # then measured straight, and the route's antenna check decides.
                path = chain(base, [center(c[0]) for c in kept], area, group, measure=manhattan)
                if path is not None:
                    print(f"eco_map: warning: the string on {label} is measured without the macro detours")
            if path is None:
                # Every spare near the sink is taken, so the sink stays on the
                # net itself. The route's antenna check decides.
                print(f"eco_map: warning: no string within antenna reach on {label}, its far sinks stay on the net")
                continue
            source = bit
            for kind, inst in path:
                free[kind].remove(inst)
                open_group(inst)
                output = ("buffer", len(new_bits))
                new_bits.append(output)
                for pin, (direction, _) in sorted(library[kind][1].items()):
                    if direction == "input":
                        connections.append([inst, pin, source])
                    elif direction == "output":
                        connections.append([inst, pin, output])
                source = output
            kept.append([path[0][1], None, bit])
            area = min(area, sum(gate_area(path[0][1], iterm.getMTerm().getName())
                                 for iterm in path[0][1].getITerms() if iterm.isInputSignal()))
            for connection in group:
                connection[2] = source
            buffers[label] += len(path)

    sinks_of = collections.defaultdict(list)
    for connection in connections:
        if not is_output(connection[0], connection[1]):
            sinks_of[connection[2]].append(connection)
    # A new flop's output already drives its scan net, which is routed again
    # with the new branches, so it is treated as a frozen net.
    scan_net_of = {bit: placed[f"flop:{key}"].findITerm("Q").getNet().getName() for key, bit in flop_bit.items()
                   if placed[f"flop:{key}"].findITerm("Q").getNet() is not None}
    for bit, sinks in list(sinks_of.items()):
        if bit in frozen_net_of or bit in scan_net_of:
            label = frozen_net_of.get(bit) or scan_net_of[bit]
            base, area = frozen_pins(label)
            loads = load_count(label)
        else:
            base, area = [driver_point[bit]], math.inf
            label = f"patch net {bit}"
            loads = 0
        split(bit, base, area, sinks, label, loads)
    for label, count in sorted(buffers.items()):
        print(f"eco_map: {count} spare buffers on {label} for antenna reach")

    # Change list
    # One line for each pin to connect: instance, pin, net. A net that the
    # frozen database lacks is created.
    net_names = dict(frozen_net_of)
    for key, name in new_flops.items():
        flop = placed[f"flop:{key}"]
        if key in flop_bit:
            net_names[flop_bit[key]] = flop.findITerm("Q").getNet().getName()
    count = 0
    patch_bits = sorted({connection[2] for connection in connections if isinstance(connection[2], int)})
    for bit in patch_bits + new_bits:
        if bit not in net_names:
            net_names[bit] = f"eco_net_{count}"
            count += 1
    changes = []
    for inst, pin, bit in connections:
        if bit in ("0", "1"):
            raise RuntimeError(f"the mapped patch ties {inst.getName()}/{pin} to a constant")
        changes.append((inst.getName(), pin, net_names[bit]))
    used = collections.defaultdict(set)
    for inst, pin, _ in connections:
        used[inst.getName()].add(pin)
    for node, inst in placed.items():
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.isInputSignal() and name not in used[inst.getName()] and not node.startswith("flop:"):
                raise RuntimeError(f"{inst.getName()}/{name} is left tied by the mapped patch")
    with open(arguments.changes, "w") as handle:
        for change in changes:
            handle.write(" ".join(change) + "\n")
    for node, inst in sorted(placed.items(), key=lambda item: item[1].getName()):
        x, y = center(inst)
        print(f"eco_map: {inst.getName()} ({inst.getMaster().getName()}) at {x:.1f} {y:.1f} for {node}")

    free_groups, farthest = coverage()
    cells = len({connection[0].getName() for connection in connections if SPARE.match(connection[0].getName())})
    print(f"eco_map: {cells} spare cells in {len(opened)} groups, {sum(buffers.values())} of them buffers "
          f"for antenna reach, {len(changes)} pin connections in {arguments.changes}")
    print(f"eco_map: after the patch {free_groups} of {len(spare_groups)} spare groups wholly free, "
          f"farthest row point {farthest:.1f} um, {len(uncovering)} of the groups taken each left row points "
          "uncovered")


if __name__ == "__main__":
    main()
