source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc

set block [ord::get_db_block]

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

set cells_before [cell_state $block]

# CHANGE LIST
# One line a pin: instance, pin, net. Lines are split on spaces and never
# read as Tcl lists, which would drop the escapes in names such as u_regs/s_axil_rdata\[1\].
set changes {}
set stream [open $::env(ECO_CHANGES)]
while {[gets $stream line] >= 0} {
  set words [split [string trim $line] " "]
  if {[llength $words] == 3} {
    lappend changes $words
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 990 "Unread line in the ECO change list: $line"
  }
}
close $stream
utl::info FLW 991 "[llength $changes] pin connections in the ECO change list."

global_route -start_incremental

# REWIRE
# The spare gates carry dont_touch from placement, so it is lifted for the
# change and set again after it.
set touched [dict create]
set created 0
foreach change $changes {
  lassign $change inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 992 "No instance $inst_name in the frozen database."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 993 "No pin $pin_name on $inst_name."
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched $net_name 1
}

# Wires of every rewired net
# Only these nets are routed again. Pin stubs on a jog elsewhere read back
# cleanly here, since this session never runs extract_parasitics (DRT-1010
# follows only an in-session extraction).
set cut 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}

utl::info FLW 994 "[dict size $touched] nets rewired ($created new), $cut of them unwired."

# ROUTE
# Rule nets are routed whole in each route (clock_tools.tcl, RULE NETS).
source [file join [file dirname [info script]] clock_tools.tcl]
unwire_rule_nets $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Antenna repair would add diode cells. The mapping keeps every rewired net
# within antenna reach with spare buffers instead. The router can still move
# a frozen net beside the new wires while it clears them: on the Release 1.1
# release attempt of f42dd2e it moved g_lane[1].acc_p[7] (an inv_1 among its
# loads) and broke the rule there. Each net that breaks the rule is unwired
# and routed again with the rest in place, up to ECO_ANTENNA_ROUNDS times; a
# net still reported after that is left to the sign-off antenna check.
proc antenna_violators {block report} {
  set names {}
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        set current $name
      } elseif {[string match "*VIOLATED*" $line] && [info exists current] && $current ni $names} {
        lappend names $current
      }
    }
    close $stream
  }
  return $names
}
set antenna_report $::env(REPORTS_DIR)/eco_antennas.log
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_nets && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set names [antenna_violators $block $antenna_report]
  if {[llength $names] != $antenna_nets} {
    utl::error FLW 993 "check_antennas counts $antenna_nets nets, its report names [llength $names]: $names"
  }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 992 "Antenna round $round: routing [llength $names] nets again: $names"
  unwire_rule_nets $block
  detailed_route {*}$route_args
  set antenna_nets [check_antennas -report_file $antenna_report]
}
if {$antenna_nets} {
  utl::warn FLW 997 "$antenna_nets nets break the antenna rule, listed in eco_antennas.log."
}

# CHECKS
# The ECO may change wires and vias alone: every cell keeps its master,
# place, orientation and status.
set moved {}
dict for {name state} [cell_state $block] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
if {[dict size [cell_state $block]] != [dict size $cells_before]} {
  lappend moved "(cell count [dict size $cells_before] to [dict size [cell_state $block]])"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
utl::info FLW 995 "ECO route: $violations router violations, $antenna_nets antenna nets, [llength $moved] cells changed."
# Router violations are reported, not fatal: the frozen third layout already
# holds shorts over lane 1's macros that the router lists again, and
# sign-off's routing, DRC and LVS checks judge the post-ECO layout.
if {$violations} {
  utl::warn FLW 998 "ECO route left $violations router violations, listed in 6_0_eco_route_drc.rpt."
}
set broken [broken_rule_nets $block]
if {[llength $moved] || ![design_is_routed] || [llength $broken]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route-failed.odb
  utl::error FLW 996 "ECO route failed: [lrange $moved 0 9] $broken"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
