PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = westerly_trs
export PLATFORM = ihp-sg13g2
export NUM_CORES = 6

# DESIGN
LANES ?= 2
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE ?= $(PROJECT_DIR)/build/flow/constraints/westerly_trs.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# MACROS
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# CORNERS
# Synthesis maps against the slow corner, where the sign-off targets hold.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# FLOORPLAN
# Outline, regions and keep-out in um, regrown from the first synthesis. Region
# spans are core y. The derivation is in the floorplan notes.
export DIE_AREA = 0 0 1940 2910
export CORE_AREA = 20 30 1920 2880
export KEEPOUT = 1640 0 1940 300
export REGION_NORTH_QUAD = 2310 2850
export REGION_MIDDLE_BAND = 1310 2300
export REGION_SOUTH_QUAD = 760 1300
export REGION_BOTTOM_STRIP = 0 750
export QUAD_CHANNEL = 100
export QUAD_GAP = 60
export MAP_CHANNEL = 60
export MACRO_HALO = 10
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/row_cut.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PINS
# West edge groups, north to south; signal pins on Metal2 (south) and Metal3 (west, east).
export PINS_WEST = s_frame_* {clk axil_clk rst_n axil_rst_n} s_map_* s_axil_*
export PINS_EAST = m_wave_*
export PINS_SOUTH = {test_mode scan_en scan_in* scan_out*}
export PIN_LAYER_EDGE = Metal3
export PIN_LAYER_SOUTH = Metal2
export IO_PLACER_H = $(PIN_LAYER_EDGE)
export IO_PLACER_V = $(PIN_LAYER_SOUTH)

# FLOORPLAN CHECK
# Placed utilization leaves room for the clock tree, hold buffers and decap.
export UTIL_OVERALL = 0.35 0.44
export UTIL_REGION_MAX = 0.60

# SCAN
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_AXIL = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_scan.tcl
# Every row point has SPARE_DEPTH spare groups within SPARE_RADIUS um, so
# that the late change can take any one group and keep the cover.
export SPARE_RADIUS = 100
export SPARE_DEPTH = 2

# DETAILED PLACEMENT
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
export PLACE_SETUP_MARGIN = 0.0
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.03
# An antenna diode stands within ANTENNA_DIODE_REACH um of every macro input
# pin and of every cell input that a macro output drives, unless it would
# take its net past ANTENNA_DIODE_FANOUT loads, the kit's fanout limit
# (macro_diodes.tcl; placed here, and again by each later stage that adds
# cells in front of such a pin).
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_DIODE_REACH = 45
export ANTENNA_DIODE_FANOUT = 8
# CLOCK TREE
# The stage script builds each clock's tree (cts_stage.tcl, clock_tree.tcl):
# a trunk of buf_16 repeaters from the port buffer to a central buffer, branch
# levels that split the tiles four ways, one buffer a tile, and a tap stage a
# gate and tile (the gate or a copy of it, or a buffer on free sinks). Below
# each tap stage a local tree of root, middle and leaf buffers takes leaf
# clusters of seven, no wider and higher together than CLOCK_LEAF_SPAN um,
# which leaves room on each for an SRAM clock pin within the kit's fanout
# limit of 8. Local buffers whose sinks see more than CLOCK_SINK_SLEW ns at
# slow on placement parasitics are upsized; the routed leaves read up to
# 50 ps more, and the route ECO splits a leaf over 150 ps. Taps more than
# CLOCK_BALANCE_WINDOW ns early get CLOCK_DELAY_CELL stages, counted at
# CLOCK_DELAY_UNIT ns each. The distribution's repeaters stand on paths that
# turn round the SRAM stacks rather than across them (clock_tree.tcl, CHANNEL
# PATHS; run record "Clock distribution round the stacks"). At 0 they stand on
# the plain L path of Releases 1.0 to 1.1.1.
export CLOCK_CHANNEL_PATHS = 1
# CLOCK_DISTRIBUTION_NDR at 1 routes the port, centre, branch, tile and
# repeater nets at double width and spacing from Metal3 up (cts_post.tcl,
# DISTRIBUTION RULE; run record "Clock distribution rule"). It stays at 0
# until a build with the rule has passed sign-off.
export CLOCK_DISTRIBUTION_NDR = 0
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CLOCK_TAP_GRID = 4 6
export CLOCK_TAP_MIN_SINKS = 16
export CLOCK_TAP_CELL = sg13g2_buf_2
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_BRANCH_CELL = sg13g2_buf_16
export CLOCK_TILE_CELL = sg13g2_buf_8
export CLOCK_BRANCH_FANOUT = 4
export CLOCK_REPEATER_DISTANCE = 600
export CLOCK_ISOLATE_DISTANCE = 600
export CLOCK_LOCAL_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LOCAL_SIZES = 7 7 8
export CLOCK_LEAF_SPAN = 200
export CLOCK_SINK_SLEW = 0.10
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_DELAY_UNIT = 0.1
export CLOCK_BALANCE_WINDOW = 0.25
export CTS_LEAF_FANOUT = 8
export CTS_ROOT_DELAY_CELL = sg13g2_buf_4
# Hold delay goes on each short endpoint's own branch where setup at slow
# has room for the cell's slow delay.
export HOLD_CELL = sg13g2_dlygate4sd2_1
export HOLD_SETUP_ROOM = 1.5
export CTS_SETUP_MARGIN = 0.0
export CTS_HOLD_MARGIN = 0.06
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC = $(SDC_FILE)

# GLOBAL ROUTE
# Layer adjustments come from the routing section, eased at the channel mouths
# by the pre-route hook. A few overflowing edges left after that go on to the
# detailed router and are listed in the run record. The stock antenna repair is
# replaced by the hook's, which keeps a margin on the ratio. Timing is repaired
# after the tree only.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_post.tcl
# A clock distribution net whose guide runs more than CLOCK_DETOUR_LIMIT um
# beyond its pin spread stops the flow (clock_detours.tcl). The limit is
# derived in the specification's section "Clock tree".
export CLOCK_DETOUR_LIMIT = 500
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# Buffering and timing repair on the global routes, then decap at 5.1% of the
# rows, go in ahead of detailed routing. The filler step adds plain fill only,
# since IHP decap placed after routing breaks M1.b. A clock rule net that the
# antenna rounds leave broken is routed again whole (route_rules.tcl).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
# On the global routes a tap more than CLOCK_ROUTED_BALANCE_WINDOW ns before
# the latest tap without delay buffers gains delay buffers, and one more than
# half a delay unit after it loses them.
export CLOCK_ROUTED_BALANCE_WINDOW = 0.1
export DECAP_SHARE = 5.1
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_rules.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The late change's metal-only ECO (eco_route.tcl, whose stamp reads this
# section) routes a net that breaks the antenna rule again, up to this many
# times.
export ECO_ANTENNA_ROUNDS = 3

# ROUTE ECO
# Design and timing repair on extracted parasitics, in a session of its own
# after detailed routing. Repair sees cells that it resized or added on
# estimated wires, so the margins cover the change once those nets are routed
# again. SRAM inputs get their hold delay from their own delay cells, with a
# wider margin, and only where the pin keeps the setup reserve in ns. An SRAM
# address pin went from +0.28 to -0.19 ns of hold that way on the second
# layout. On the third layout's routed database, read at the fast corner
# alone, 29 SRAM inputs were short of hold, 112 within 0.1 ns and 585 within
# 0.35 ns; the stage's two-corner session counted 1,028 within 0.35 ns, and
# their delay cells found no site at bank 2's pin edge. The margin is 0.1 ns.
export ROUTE_ECO_SLEW_MARGIN = 20
export ROUTE_ECO_CAP_MARGIN = 20
export ROUTE_ECO_SETUP_MARGIN = 0.2
export ROUTE_ECO_HOLD_MARGIN = 0.08
export ROUTE_ECO_SRAM_HOLD_MARGIN = 0.1
export ROUTE_ECO_SRAM_HOLD_CELL = sg13g2_dlygate4sd3_1
export ROUTE_ECO_SRAM_HOLD_ROUNDS = 4
export ROUTE_ECO_SETUP_RESERVE = 1.5
# The ECO's router passes stop after 15 iterations, since a crowded pin
# edge can hold a few violations for dozens of slow iterations.
export ROUTE_ECO_END_ITERATION = 15
# Two rounds of diodes and rerouting. On the third layout one net still broke
# the rule after two, but four rounds left more router shorts after each.
export ROUTE_ECO_ANTENNA_ROUNDS = 2
# SRAM read clock pins move to an earlier leaf where the port's inputs keep
# ROUTE_ECO_SRAM_CLOCK_ROOM ns of setup slack and the pin gains at least
# ROUTE_ECO_SRAM_CLOCK_GAIN ns, onto a net with room whose driver lies within
# ROUTE_ECO_SRAM_CLOCK_REACH um of the pin.
export ROUTE_ECO_SRAM_CLOCK_ROOM = 0.15
export ROUTE_ECO_SRAM_CLOCK_GAIN = 0.15
export ROUTE_ECO_SRAM_CLOCK_REACH = 100
# Capacitance scale of each corner's parasitics, as sign-off reads the kit's
# extraction: maximum RC at slow, minimum at fast. With nominal RC at both, the
# fourth layout's stage read +0.083 ns at slow where sign-off read -0.312 ns,
# and 22 capacitance misses where sign-off read 64.
export ROUTE_ECO_RC_SCALE = slow 1.12 fast 0.88
# Register clock pins over the typical corner's 150 ps (ns here), read at
# slow, get a leaf buffer of their own.
export ROUTE_ECO_CLOCK_SINK_SLEW = 0.150
# The repair rounds run with ROUTE_ECO_MODE = repair; the two touch-up
# rounds set touchup on their command line (route_touchup.tcl). It pads each
# endpoint short of ROUTE_TOUCHUP_HOLD_MARGIN ns at fast that keeps
# ROUTE_TOUCHUP_SETUP_ROOM ns of setup slack, resizes a driver only where
# every load lies within ROUTE_TOUCHUP_SHORT_NET um, and buffers the rest.
# It lists slew and capacitance misses on ROUTE_TOUCHUP_MARGIN more
# capacitance than sign-off, so that a pin near its limit is mended too.
export ROUTE_ECO_MODE = repair
export ROUTE_TOUCHUP_HOLD_MARGIN = 0.05
# Endpoints behind data input ports keep ROUTE_TOUCHUP_PORT_HOLD_MARGIN ns,
# since sign-off times those ports from a clock pin of its own choice.
export ROUTE_TOUCHUP_PORT_HOLD_MARGIN = 0.1
export ROUTE_TOUCHUP_SETUP_ROOM = 1.0
export ROUTE_TOUCHUP_HOLD_CELL = sg13g2_dlygate4sd1_1
export ROUTE_TOUCHUP_BUFFER_CELL = sg13g2_buf_4
export ROUTE_TOUCHUP_SHORT_NET = 300
export ROUTE_TOUCHUP_MARGIN = 0.10
# Setup slack in ns that the touch-up round's sizing-only repair aims at, on
# the routed wires (route_eco.tcl, SETUP BY SIZING).
export ROUTE_TOUCHUP_SETUP_MARGIN = 0.1

# FINISH
# The database holds no fill. Activ and metal fill go into the GDS afterwards
# (gds_fill.py), and TopMetal2 carries only the supply taps. IR drop is left
# to sign-off, which feeds the grid at the taps.
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
