import re

from check_common import load_block, run_check, script_arguments

FILL = re.compile(r"sg13g2_fill_\d+$")
DECAP = re.compile(r"sg13g2_decap_\d+$")
TAP = re.compile(r"tap", re.IGNORECASE)
FLOP = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")

KINDS = ("clock_buffers", "clock_gates", "hold_cells", "flops", "srams", "spares", "decap_fill_tap",
         "other_logic")

# Hold cells by the step that named them: the flow's own padding rounds use
# a prefix and a count, repair_timing -hold names its cells holdN. A plain
# buffer with such a name is a hold cell too.
HOLD_SOURCES = (
    ("cts_hold", re.compile(r"cts_hold_\d+$")),
    ("route_hold", re.compile(r"route_hold_\d+$")),
    ("route_eco_sram", re.compile(r"route_eco_sram_\d+$")),
    ("route_eco_hold", re.compile(r"route_eco_hold_\d+$")),
    ("route_touchup_hold", re.compile(r"route_touchup_hold_\d+$")),
    ("repair_timing", re.compile(r"hold\d+$")),
)


def base_name(inst):
    return inst.getName().split("/")[-1]


def is_fill(inst):
    # As in the area check, cells that the filler step placed count as fill
    # whatever their master.
    return bool(FILL.match(inst.getMaster().getName())) or inst.getName().startswith("FILLER_")


def clock_sink_nets(block):
    nets = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            pins = re.compile(r"\w*CLK$")
        elif FLOP.match(name):
            pins = re.compile(r"(CLK|GATE|GATE_N)$")
        elif CLOCK_GATE.match(name):
            pins = re.compile(r"CLK$")
        else:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and pins.match(iterm.getMTerm().getName()):
                nets.append(iterm.getNet())
    return nets


# CLOCK NETS
# Nets typed CLOCK, and every net found by walking back from a clock pin
# through buffers, inverters, delay cells and clock gates. The walk also
# finds tree nets that insert_buffer created without the CLOCK type.
def clock_nets(block):
    found = {net.getId() for net in block.getNets() if net.getSigType() == "CLOCK"}
    pending = clock_sink_nets(block)
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found.add(net.getId())
        driver = net.getFirstOutput()
        if driver is None:
            continue
        inst = driver.getInst()
        master_name = inst.getMaster().getName()
        if BUFFER.match(master_name) or DELAY.match(master_name):
            wanted = None
        elif CLOCK_GATE.match(master_name) and driver.getMTerm().getName() == "GCLK":
            wanted = "CLK"
        else:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and \
                    (wanted is None or iterm.getMTerm().getName() == wanted):
                pending.append(iterm.getNet())
    return found


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


# A tree cell drives a clock net. The tree builder's dummy loads (clkload)
# drive nothing and count by their input.
def on_clock_tree(inst, nets):
    outputs = output_nets(inst)
    if outputs:
        return any(net.getId() in nets for net in outputs)
    return any(iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getId() in nets
               for iterm in inst.getITerms())


def kind_of(inst, nets):
    master = inst.getMaster()
    name = master.getName()
    if is_fill(inst) or DECAP.match(name) or TAP.search(name):
        return "decap_fill_tap"
    if master.isBlock():
        return "srams"
    if base_name(inst).startswith("spare_"):
        return "spares"
    if CLOCK_GATE.match(name):
        return "clock_gates"
    if (BUFFER.match(name) or DELAY.match(name)) and on_clock_tree(inst, nets):
        return "clock_buffers"
    if DELAY.match(name) or (BUFFER.match(name) and hold_source(inst) != "other"):
        return "hold_cells"
    if FLOP.match(name):
        return "flops"
    return "other_logic"


def hold_source(inst):
    for source, pattern in HOLD_SOURCES:
        if pattern.match(base_name(inst)):
            return source
    return "other"


# MAIN

def main():
    arguments = script_arguments()
    if len(arguments) != 1:
        raise ValueError(f"expected one database, got {arguments}")
    block = load_block(arguments[0])
    dbu = block.getDbUnitsPerMicron()
    nets = clock_nets(block)

    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    sources = {source: 0 for source, pattern in HOLD_SOURCES}
    sources["other"] = 0
    dummy_loads = 0
    cell_area = 0.0
    standard_cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(inst, nets)
        size = master.getWidth() * master.getHeight() / dbu ** 2
        counts[kind] += 1
        areas[kind] += size
        if kind == "hold_cells":
            sources[hold_source(inst)] += 1
        if kind == "clock_buffers" and not output_nets(inst):
            dummy_loads += 1
        if not is_fill(inst):
            cell_area += size
            if not master.isBlock():
                standard_cell_area += size
    if not sum(counts.values()):
        raise RuntimeError(f"{arguments[0]} holds no cells")

    print(f"database {arguments[0]}")
    print(f"clock_nets {len(nets)}")
    for kind in KINDS:
        print(f"{kind} {counts[kind]}")
        print(f"{kind}_area_um2 {areas[kind]:.1f}")
    print(f"clock_dummy_loads {dummy_loads}")
    for source, count in sources.items():
        print(f"hold_cells_from_{source} {count}")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"standard_cell_area_um2 {standard_cell_area:.1f}")
    return 0


if __name__ == "__main__":
    run_check("stage_cells", main)
