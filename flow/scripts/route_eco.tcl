source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_timing.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extraction runs in a child session on the database file. OpenRCX re-encodes
# the wires that it reads, and the router then reads a pin stub and the jog
# next to it as one diagonal wire (DRT-1010), so it never runs here ahead of
# detailed_route. One extraction serves both corners, since the kit's rules
# hold a single process corner.
proc read_routed_parasitics {database spef} {
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit << "
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  " >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc design_rule_figures {stage} {
  set figures {}
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -violators -corner $corner
      lappend figures "$check $corner [regexp -all {VIOLATED} [sta::redirect_string_end]]"
    }
  }
  utl::info FLW 971 "$stage design rules: [join $figures {, }]"
}

read_routed_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_3_fillcell.spef
stage_timing route_eco_before
design_rule_figures route_eco_before

# REPAIR
# Only the plain fill goes. The kit's LEF marks decap as a spacer too, so
# remove_fillers would take the 5% of decap out of the rows.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
set placed_before [placement_state $block]
set nets_before [net_state $block]
global_route -start_incremental

repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_CAP_MARGIN) -verbose

set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal -verbose
unset_case_analysis $test_ports

# HOLD
# Routing again moves SRAM address hold by up to 0.5 ns, so SRAM inputs get a
# wider margin. Every short endpoint then gets delay on its own branch where
# setup has room, and repair_timing -hold takes the rest.
source [file join [file dirname [info script]] hold_tools.tcl]
set sram_pins {}
foreach pin [hold_endpoints] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
  }
}
set sram_buffers [pad_hold route_eco_sram $sram_pins $::env(ROUTE_ECO_SRAM_HOLD_MARGIN) \
  $::env(ROUTE_ECO_SETUP_RESERVE) $::env(ROUTE_ECO_SRAM_HOLD_CELL) $::env(ROUTE_ECO_SRAM_HOLD_ROUNDS) ""]
set endpoint_buffers [pad_hold route_eco_hold [hold_endpoints] $::env(ROUTE_ECO_HOLD_MARGIN) \
  $::env(ROUTE_ECO_SETUP_RESERVE) $::env(HOLD_CELL) 2 ""]

repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose

# LEGALIZE
# Cells that repair left alone are locked, so that only new and resized cells
# move. Fixed and firm cells keep their own status. Decap stays free: it has
# no signal pins, so moving it rewires nothing, and on the third layout the
# locked decap in front of bank 2's pin edge left the SRAM hold cells no site
# (DPL-0036).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
      && [dict get $placed_before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched [dict create]
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 980 "$moved cells added, resized or moved, $sram_buffers SRAM and $endpoint_buffers endpoint hold cells, $unwired nets to route again."

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ROUTE_ECO_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
# Unrouted nets stop the stage. Router violations left after the last
# iteration are counted and reported, and the database goes on to the finish
# steps, where sign-off's routing and DRC checks judge them.
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco-failed.odb
  utl::error FLW 981 "Route ECO left unrouted nets."
}
if {$violations} {
  utl::warn FLW 982 "Route ECO left $violations router violations, listed in $drc_report."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

read_routed_parasitics $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.spef
stage_timing route_eco
design_rule_figures route_eco
