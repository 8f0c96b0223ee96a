import os
import sys

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"

DIE = (0, 0, 900, 720)
CORE = (10, 10, 890, 710)
HALO = 10
MACRO_X = 100
CHANNEL = 100

# Core y spans of the four regions
REGIONS = {
    "NORTH_QUAD": (480, 700),
    "MIDDLE_BAND": (380, 480),
    "SOUTH_QUAD": (150, 380),
    "BOTTOM_STRIP": (0, 150),
}

GROUP_ROWS = (40, 140, 250, 350, 440, 540, 650)
GROUP_COLUMNS = (20, 150, 280, 410, 540, 670, 810)
GATES = ("nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1", "inv_1", "buf_1", "sdfrbpq_1")


def um(value):
    return int(round(value * 1000))


def build_block(folder):
    """Two facing SRAMs with a channel, cut rows, logic and decap, and spare
    groups on one scan chain."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(PLATFORM, "sg13g2_stdcell.lef"))
    odb.read_lef(db, os.path.join(SRAM, MACRO + ".lef"))
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "small")
    block.setDieArea(odb.Rect(*map(um, DIE)))
    block.setCoreArea(odb.Rect(*map(um, CORE)))

    # MACROS
    master = db.findMaster(MACRO)
    height = master.getHeight() / 1000
    upper = odb.dbInst_create(block, master, "upper_macro")
    upper.setOrient("R0")
    upper.setLocation(um(MACRO_X), um(CORE[3] - height))
    lower = odb.dbInst_create(block, master, "lower_macro")
    lower.setOrient("MX")
    lower.setLocation(um(MACRO_X), um(CORE[3] - 2 * height - CHANNEL))
    blocked = []
    for macro in (upper, lower):
        macro.setPlacementStatus("FIRM")
        box = macro.getBBox()
        blocked.append((box.xMin() - um(HALO), box.yMin() - um(HALO),
                        box.xMax() + um(HALO), box.yMax() + um(HALO)))
    channel = (um(MACRO_X), lower.getBBox().yMax(), upper.getBBox().xMax(), upper.getBBox().yMin())

    # ROWS
    site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "CoreSite")
    site_width = site.getWidth()
    row_height = site.getHeight()
    segments = []
    y = um(CORE[1])
    index = 0
    while y + row_height <= um(CORE[3]):
        pieces = [(um(CORE[0]), um(CORE[2]))]
        for x0, y0, x1, y1 in blocked:
            if y < y1 and y + row_height > y0:
                pieces = [piece for start, end in pieces
                          for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[1] > piece[0]]
        for start, end in pieces:
            start = um(CORE[0]) + -(-(start - um(CORE[0])) // site_width) * site_width
            count = (end - start) // site_width
            if count > 0:
                odb.dbRow_create(block, f"row_{index}", site, start, y, "R0" if index % 2 == 0 else "MX",
                                 "HORIZONTAL", count, site_width)
                segments.append((start, y, start + count * site_width))
                index += 1
        y += row_height

    def place(name, master_name, x, y):
        inst = odb.dbInst_create(block, db.findMaster(master_name), name)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        return inst

    # LOGIC AND DECAP
    # A 16.8 um flop and two 3.36 um decaps every 50 um of row, decap kept out of the channel.
    count = 0
    for start, y, end in segments:
        for x in range(start, end - um(50) + 1, um(50)):
            place(f"logic_{count}", "sg13g2_sdfrbpq_1", x, y)
            inside = channel[0] <= x < channel[2] and channel[1] <= y < channel[3]
            if not inside:
                place(f"decap_{count}_0", "sg13g2_decap_8", x + um(20), y)
                place(f"decap_{count}_1", "sg13g2_decap_8", x + um(30), y)
            count += 1

    # NETS
    def port(name, direction):
        net = odb.dbNet_create(block, name)
        bterm = odb.dbBTerm_create(net, name)
        bterm.setIoType(direction)
        return net

    clock = port("clk", "INPUT")
    clock.setSigType("CLOCK")
    reset_port = port("rst_n", "INPUT")
    scan_enable = port("scan_en", "INPUT")
    scan_in = port("scan_in[0]", "INPUT")
    scan_out = port("scan_out[0]", "OUTPUT")
    reset = odb.dbNet_create(block, "core_rst_n")
    reset_mux = place("u_clkrst/reset_mux", "sg13g2_nand2_1", um(20), um(20))
    reset_mux.findITerm("A").connect(reset_port)
    reset_mux.findITerm("B").connect(reset_port)
    reset_mux.findITerm("Y").connect(reset)
    reset_leaf = odb.dbNet_create(block, "reset_leaf")
    reset_buffer = place("reset_buffer", "sg13g2_buf_1", um(30), um(20))
    reset_buffer.findITerm("A").connect(reset)
    reset_buffer.findITerm("X").connect(reset_leaf)
    clock_leaf = odb.dbNet_create(block, "clock_leaf")
    clock_buffer = place("clock_buffer", "sg13g2_buf_4", um(40), um(20))
    clock_buffer.findITerm("A").connect(clock)
    clock_buffer.findITerm("X").connect(clock_leaf)

    # SPARE GROUPS
    number = 0
    previous = scan_in
    for row_y in GROUP_ROWS:
        for column in GROUP_COLUMNS:
            y = um(CORE[1]) + (um(row_y) // row_height) * row_height
            x = um(column)
            if any(x0 < x + um(45) and x < x1 and y0 < y + row_height and y < y1
                   for x0, y0, x1, y1 in blocked):
                continue
            inputs = []
            for gate in GATES:
                inst = place(f"spare_{number}_{gate}", f"sg13g2_{gate}", x, y)
                x += inst.getMaster().getWidth()
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    pin = iterm.getMTerm().getName()
                    if pin == "CLK":
                        iterm.connect(clock if number % 2 else clock_leaf)
                    elif pin == "RESET_B":
                        iterm.connect(reset if number % 2 else reset_leaf)
                    elif pin == "SCE":
                        iterm.connect(scan_enable)
                    elif pin == "SCD":
                        iterm.connect(previous)
                    else:
                        inputs.append(iterm)
                if gate.startswith("sdf"):
                    previous = odb.dbNet_create(block, f"spare_{number}_q")
                    inst.findITerm("Q").connect(previous)
                    if number == 3:
                        # A hold buffer on the chain
                        delayed = odb.dbNet_create(block, f"spare_{number}_q_delayed")
                        hold = place(f"hold_{number}", "sg13g2_dlygate4sd3_1", x, y)
                        x += hold.getMaster().getWidth()
                        hold.findITerm("A").connect(previous)
                        hold.findITerm("X").connect(delayed)
                        previous = delayed
            for tie_index in range(0, len(inputs), 8):
                tie = place(f"spare_{number}_tie_{tie_index // 8}", "sg13g2_tielo", x, y)
                x += tie.getMaster().getWidth()
                low = odb.dbNet_create(block, f"spare_{number}_low_{tie_index // 8}")
                tie.findITerm("L_LO").connect(low)
                for iterm in inputs[tie_index:tie_index + 8]:
                    iterm.connect(low)
            number += 1
    out_buffer = place("scan_out_buffer_0", "sg13g2_buf_1", um(850), um(20))
    out_buffer.findITerm("A").connect(previous)
    out_buffer.findITerm("X").connect(scan_out)

    odb.write_db(db, os.path.join(folder, "small.odb"))
    with open(os.path.join(folder, "config.mk"), "w") as config:
        config.write(f"export CORE_AREA = {' '.join(map(str, CORE))}\n")
        for region, (y0, y1) in REGIONS.items():
            config.write(f"export REGION_{region} = {y0} {y1}\n")


if __name__ == "__main__":
    build_block(sys.argv[-1])
