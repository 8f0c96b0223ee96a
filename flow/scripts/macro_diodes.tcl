# MACRO GEOMETRY
# Macros grown by halo, as {left bottom right top} in database units
proc macro_boxes {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc box_holding {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $box
    }
  }
  return ""
}

# A point in a macro's halo moves to the nearest of its four edges that lies
# in the core and outside every other halo. Bank stacks leave such a point
# in the channel between two banks.
proc point_outside_macros {block boxes x y} {
  set core [$block getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    set box [box_holding $boxes $x $y]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box left bottom right top
    set best ""
    foreach point [list [list [expr {$left - 1}] $y] [list [expr {$right + 1}] $y] \
        [list $x [expr {$bottom - 1}]] [list $x [expr {$top + 1}]]] {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set cost [expr {abs($px - $x) + abs($py - $y) + ([box_holding $boxes $px $py] ne "" ? 1e9 : 0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $px $py]
      }
    }
    lassign $best cost x y
  }
  return [list $x $y]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# ANTENNA DIODES AT THE MACROS
# The kit's antenna rule, read on the GDS with the wires and gates inside the
# SRAM macros, counts each macro input's own wire (ANTENNAPARTIALMETALAREA in
# the macro LEF: up to 82 of the 200 allowed on Metal2) and counts a driver or
# diode only from the metal layer that joins it to the gate. check_antennas
# sees neither, and a new route can move a fault from one net to another. So
# every input pin of a macro, and every cell input that a macro output
# drives, keeps an antenna diode (ANTENNA_DIODE_CELL) on its own net within
# ANTENNA_DIODE_REACH um, where the router joins the two on the lowest
# layers. Every stage that adds or moves cells calls ensure_macro_diodes
# before it legalizes: a buffer or delay cell put in front of a pin leaves
# the pin on a new net, and that net gets a diode of its own. A new diode
# stands at its pin, moved out of the macro halo, and the stage's legalizer
# places it. The diode cell is dont_touch in the kit's Liberty, so no repair
# resizes or removes it.
#
# A net is given no diode that would take it past the kit's fanout limit
# (ANTENNA_DIODE_FANOUT loads, the diode counted); such pins are returned
# as the third list entry and reported.

# Pins that need a diode, in order of their full name: {name iterm}
proc macro_diode_targets {block} {
  set targets [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        dict set targets "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && ![is_macro_diode [$sink getInst]]} {
            dict set targets "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $sink
          }
        }
      }
    }
  }
  set ordered {}
  foreach name [lsort [dict keys $targets]] {
    lappend ordered [list $name [dict get $targets $name]]
  }
  return $ordered
}

proc is_macro_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE_CELL)}]
}

# Whether a diode on the pin's net lies within reach (dbu) of the pin
proc pin_has_diode {iterm reach} {
  lassign [iterm_xy $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[is_macro_diode $inst]} {
      lassign [iterm_xy $other] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        return 1
      }
    }
  }
  return 0
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Adds the missing diodes, named PREFIX_N in target order. Returns
# {added targets full_pins}.
proc ensure_macro_diodes {block prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ANTENNA_DIODE_REACH) * $dbu)}]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No master $::env(ANTENNA_DIODE_CELL) for the macro diodes."
  }
  set boxes [macro_boxes $block [expr {round($::env(MACRO_HALO) * $dbu)}]]
  set targets [macro_diode_targets $block]
  set added 0
  set full {}
  foreach target $targets {
    lassign $target name iterm
    if {[pin_has_diode $iterm $reach]} {
      continue
    }
    set net [$iterm getNet]
    if {[net_loads $net] + 1 > $::env(ANTENNA_DIODE_FANOUT)} {
      lappend full $name
      continue
    }
    set diode_name ${prefix}_[incr added]
    if {[$block findInst $diode_name] ne "NULL"} {
      utl::error FLW 941 "A cell named $diode_name is already in the design."
    }
    set diode [odb::dbInst_create $block $master $diode_name]
    lassign [iterm_xy $iterm] x y
    lassign [point_outside_macros $block $boxes $x $y] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  utl::info FLW 942 "Macro diodes ($prefix): $added added for [llength $targets] pins;\
    [llength $full] pins on nets at the fanout limit left without one."
  foreach name $full {
    utl::warn FLW 943 "Macro diode: $name is on a net at the fanout limit and has no diode."
  }
  return [list $added [llength $targets] $full]
}

# A pin moved to another net takes its diodes along
proc move_pin_diodes {iterm old_net new_net} {
  set reach [expr {round($::env(ANTENNA_DIODE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [iterm_xy $iterm] x y
  foreach other [$old_net getITerms] {
    if {[is_macro_diode [$other getInst]]} {
      lassign [iterm_xy $other] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        $other disconnect
        $other connect $new_net
      }
    }
  }
}

# Pins without a diode within reach, after legalization
proc macro_diodes_missing {block} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ANTENNA_DIODE_REACH) * $dbu)}]
  set missing {}
  foreach target [macro_diode_targets $block] {
    lassign $target name iterm
    if {![pin_has_diode $iterm $reach]} {
      lappend missing $name
    }
  }
  return $missing
}
