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
set cut 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}

# OFF-TRACK PIN STUBS
# The router stores the stub from a pin access on the edge of a macro or the
# die with no end extension. Read back in a new session, such a stub that
# meets a wrong-way jog on its own layer is merged with the jog into one
# diagonal segment, and detailed_route stops with DRT-1010. Those nets are
# routed again as well.
set jogged 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set stub [expr {$op == $odb::dbWireDecoder_POINT_EXT}]
      if {$previous ne {}} {
        lappend segments [list $layer $previous $point $previous_stub $stub]
      }
      set previous $point
      set previous_stub $stub
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set previous {}
    }
  }
  set found 0
  foreach stub $segments {
    lassign $stub layer begin end begin_stub end_stub
    if {!$begin_stub && !$end_stub} {
      continue
    }
    set far [expr {$begin_stub ? $end : $begin}]
    set horizontal [expr {[lindex $begin 1] == [lindex $end 1]}]
    foreach other $segments {
      lassign $other other_layer other_begin other_end
      if {$other eq $stub || $other_layer ne $layer || ($other_begin ne $far && $other_end ne $far)} {
        continue
      }
      if {([lindex $other_begin 1] == [lindex $other_end 1]) != $horizontal} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {$found} {
    odb::dbWire_destroy $wire
    incr jogged
  }
}
utl::info FLW 994 "[dict size $touched] nets rewired ($created new), $cut unwired, $jogged more with pin stubs on a jog."

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Antenna repair would add diode cells, so the nets that break the rule are
# reported and left to the sign-off antenna check. Jumpers were no help: after
# detailed routing repair_antennas -jumper_only left the same nets, and
# before it the router stopped on DRT-1231 at a clock buffer pin.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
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
if {[llength $moved] || $violations || ![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route-failed.odb
  utl::error FLW 996 "ECO route failed: [lrange $moved 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
