# REPAIR ON DETAILED ROUTES
# Design repair last ran on global routes, and detailed routing made many nets
# longer than their guides. Here parasitics come from the routed wires, with
# the kit's OpenRCX rules, and slew, capacitance, setup and hold are repaired
# on them. Nets whose pins were added, removed, resized or moved lose their
# wires and are routed again.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

define_process_corner -ext_model_index 0 X

proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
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

# In a new session the router reads some of its own pin connections back from
# the database as non-orthogonal wires (DRT-1010), at off-track macro and port
# pins. It stops at the first region that holds one, so each round unwires
# the nets that it names and routes again.
proc route_again {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 12} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::all_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set unwired 0
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
    if {!$unwired} {
      error $message
    }
    utl::info FLW 981 "Round $round: $unwired nets with non-orthogonal wires routed again."
  }
  error "detailed_route still reads non-orthogonal wires after 12 rounds"
}

set_propagated_clock [all_clocks]
read_routed_parasitics $spef
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing route_eco_before

set placed_before [placement_state $block]
set nets_before [net_state $block]
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20 -verbose

# Setup is repaired with the test ports at 0, as in func mode. The margin
# covers the difference between this extraction and the sign-off corners.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_last_gasp -verbose
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
    lappend moved $inst
  }
}
set nets_after [net_state $block]
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $moved {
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
utl::info FLW 980 "[llength $moved] cells added, resized or moved; $unwired nets routed again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
route_again

# Antenna repair as the stage does it, on the nets just routed again
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  route_again
}

read_routed_parasitics $spef
stage_timing route_eco
