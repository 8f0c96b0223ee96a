# ANTENNA DIODES WITH A MARGIN, ON THE ROUTED DATABASE
# The last step before the finish. check_antennas reads gate areas from the
# LEF and the router's wires; the kit's deck, read on the GDS, reads the
# drawn gates and metal, and on the frozen layout of 0c5ab9e it put one scan
# input (g_lane[1].u_lane/first_q[6] SCD) at 202.3 where check_antennas read
# 199.80 against 200. repair_antennas applies no ratio margin on detailed
# routes, so this step reads check_antennas' own ratios and gives a diode of
# its own to every gate pin whose cumulative metal ratio, at a layer where
# no diode or driver joins it, lies within ROUTE_ANTENNA_MARGIN percent of
# the limit. Only the new diodes move into legal sites; their nets are
# routed again and the rows filled as the route ECO does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_route_touchup.odb 5_1_grt.sdc
source [file join [file dirname [info script]] clock_tools.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set block [ord::get_db_block]

# Gate pins within the margin, as "ratio/limit pin layer" lines, the nearest
# first. The verbose report lists every pin and layer.
proc pins_near_limit {stem} {
  set report $::env(REPORTS_DIR)/$stem.txt
  check_antennas -verbose -report_file $report
  set near [exec awk -v margin=$::env(ROUTE_ANTENNA_MARGIN) {
    /^  Pin: / {pin = $2}
    /^    Layer: / {layer = $2}
    /Cumulative area ratio:/ {ratio = $4}
    /Required ratio:/ && /[(]Cumulative area[)]/ {
      limit = $3
      if (limit > 0 && ratio >= limit * (1 - margin / 100) && ratio / limit > best[pin]) {
        best[pin] = ratio / limit; where[pin] = layer " " ratio " " limit
      }
    }
    END {for (pin in best) printf "%.4f %s %s\n", best[pin], pin, where[pin]}
  } $report | sort -k1,1gr -k2,2]
  file delete $report
  set listing [open $::env(REPORTS_DIR)/$stem.log w]
  puts -nonewline $listing $near
  close $listing
  if {[string trim $near] eq ""} {
    return {}
  }
  return [split [string trim $near] "\n"]
}

# Only the plain fill goes; decap stays in the rows (route_eco.tcl, REPAIR).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}

# Gives each pin listed by pins_near_limit a diode on its net, unless the net
# is at the fanout limit; legalizes the diodes with every other cell locked
# and unwires their nets. Returns {diodes_added full_pins}.
proc add_margin_diodes {block near prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block [expr {round($::env(MACRO_HALO) * $dbu)}]]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]
  set diodes [dict create]
  set full {}
  foreach line $near {
    set pin [lindex [split $line " "] 1]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
      utl::error FLW 957 "Antenna report names $pin, which is not in the design."
    }
    set net [$iterm getNet]
    if {[net_loads $net] + 1 > $::env(ANTENNA_DIODE_FANOUT)} {
      lappend full $pin
      continue
    }
    set diode [odb::dbInst_create $block $master ${prefix}_[expr {[dict size $diodes] + 1}]]
    $diode setLocation {*}[point_outside_macros $block $boxes {*}[iterm_xy $iterm]]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set diodes [$diode getName] $net
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique [dict values $diodes]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [dict size $diodes] $full]
}

# PASSES
# A pass gives the pins near the limit their diodes and routes their nets
# again whole, rule nets too (clock_tools.tcl, RULE NETS); a net routed anew
# can break the rule elsewhere, so the route ECO's antenna rounds follow, and
# the next pass reads the ratios again. On the frozen layout of 0c5ab9e the
# first pass's new routes broke the rule on three nets and brought one more
# pin within the margin.
set drc_report $::env(REPORTS_DIR)/5_8_route_antennas_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ROUTE_ECO_END_ITERATION) -verbose 1]
set full {}
for {set pass 1} {$pass <= $::env(ROUTE_ANTENNA_PASSES)} {incr pass} {
  set near [pins_near_limit route_antennas_near_$pass]
  global_route -start_incremental
  lassign [add_margin_diodes $block $near route_antenna_diode_$pass] added full
  utl::info FLW 954 "Antenna pass $pass: [llength $near] gate pins within $::env(ROUTE_ANTENNA_MARGIN)% of the limit,\
    $added diodes added, [llength $full] pins on nets at the fanout limit."
  unwire_rule_nets $block
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_antennas.rpt
  if {!$added} {
    break
  }
  file delete $drc_report
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(ROUTE_ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas
    unwire_rule_nets $block
    detailed_route {*}$route_args
  }
}
foreach pin $full {
  utl::warn FLW 958 "Antenna margin: $pin is on a net at the fanout limit and has no diode of its own."
}
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.log
set left [pins_near_limit route_antennas_near_after]
utl::info FLW 959 "[llength $left] gate pins within $::env(ROUTE_ANTENNA_MARGIN)% of the antenna limit after the step."

# FILL AND CHECKS
# As in the route ECO: unrouted or broken rule nets stop the stage, router
# violations are counted and left to sign-off's routing and DRC checks.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
set broken [broken_rule_nets $block]
if {![design_is_routed] || [llength $broken]} {
  orfs_write_db $::env(RESULTS_DIR)/5_8_route_antennas-failed.odb
  utl::error FLW 955 "Antenna step left unrouted nets or broken rule nets: $broken"
}
if {$violations} {
  utl::warn FLW 956 "Antenna step left $violations router violations, listed in $drc_report."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
