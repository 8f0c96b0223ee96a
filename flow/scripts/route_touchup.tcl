# ROUTE TOUCH-UP
# Procedures of the route ECO's touch-up round (route_eco.tcl with
# ROUTE_ECO_MODE = touchup), which mends by name what the repair rounds left.
#
# In a session that reads its parasitics from SPEF, repair_design has no wire
# estimate for a net that it would buffer (EST-0027: it falls back to wire
# load models), so it resizes drivers and leaves long nets as they are. On the
# fourth layout both repair rounds left 3 slew pins (bank 2's A_ADDR[8], 1 mm
# from its buf_4 driver, and two loads of a DMA net 700 um from its buf_4)
# and 16 capacitance pins, each read on sign-off's parasitics. Here each such
# net is mended by rule:
# - a capacitance miss at a standard cell's output, with no slew miss on its
#   net and every load within short_um of the driver, takes the next drive
#   strength of the same cell where the library has one that the flow may
#   use (on a longer net a stronger driver only moves the miss to the far
#   loads' slew: the DMA net beside the one above has a buf_2 at 612 fF
#   against 600, and its twin with a buf_4 misses slew at 2.80 ns);
# - any other net gets one buffer that drives all its loads. It stands on
#   the line from the driver to the loads' centre, at the middle for a
#   standard-cell driver (each half then carries half the wire) and a tenth
#   of the way for an SRAM output, whose limit is 64 fF.

source [file join [file dirname [info script]] macro_diodes.tcl]

# Pins over max_slew or max_capacitance at a corner, as a dict from pin name
# to the checks that it misses
proc design_rule_violators {corner} {
  set pins [dict create]
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators -corner $corner -digits 4
    set pins [report_violators [sta::redirect_string_end] $check $pins]
  }
  return $pins
}

# Every line that the report marks VIOLATED must parse, or the stage stops.
proc report_violators {text check pins} {
  set marked [regexp -all {\(VIOLATED\)} $text]
  set parsed 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      incr parsed
      if {![dict exists $pins $pin] || $check ni [dict get $pins $pin]} {
        dict lappend pins $pin $check
      }
    }
  }
  if {$parsed != $marked} {
    utl::error FLW 975 "$check: $parsed of $marked violation lines parsed."
  }
  return $pins
}

# The next drive strength of a cell in the loaded library, or "" where there
# is none or the flow may not use it.
proc stronger_cell {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    set name ${base}_$next
    if {$next <= $size || $name in $::env(DONT_USE_CELLS)} {
      continue
    }
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}

# Mends the net of every pin in misses, a dict from design_rule_violators,
# as the header says. Returns {resized buffered}.
proc repair_left_design_rules {block misses prefix buffer_cell halo_um short_um} {
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  dict for {pin checks} $misses {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 976 "$pin misses $checks and is no cell pin on a net."
    }
    set net [$iterm getNet]
    dict lappend nets [$net getName] [list $pin $checks [$iterm isOutputSignal]]
  }
  set boxes [macro_boxes $block [expr {round($halo_um * $dbu)}]]
  set resized 0
  set buffered 0
  # Nets are mended in name order, so the buffers keep their names when the
  # slack order of the report changes.
  foreach name [lsort [dict keys $nets]] {
    set misses [dict get $nets $name]
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 977 "$name misses a design rule and has no driving cell pin."
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set driver_cap_only 1
    foreach miss $misses {
      lassign $miss pin checks is_output
      if {!$is_output || "max_slew" in $checks} {
        set driver_cap_only 0
      }
    }
    lassign [iterm_xy $driver] x0 y0
    set reach 0
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
      }
    }
    set stronger [expr {[$master isBlock] ? "" : [stronger_cell [$master getName]]}]
    if {$driver_cap_only && $stronger ne "" && $reach <= $short_um * $dbu} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr resized
      utl::info FLW 978 "$name: [$inst getName] from [$master getName] to $stronger."
      continue
    }
    set sta_net [get_nets [string map {\\ {}} $name]]
    set load_pins [get_pins -of_objects $sta_net -filter "direction == input"]
    if {!$count || [llength $load_pins] != $count} {
      utl::error FLW 979 "$name: $count load pins in the database, [llength $load_pins] in timing."
    }
    set t [expr {[$master isBlock] ? 0.1 : 0.5}]
    lassign [point_outside_macros $block $boxes [expr {round($x0 + $t * ($sum_x / $count - $x0))}] \
      [expr {round($y0 + $t * ($sum_y / $count - $y0))}]] x y
    incr buffered
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
    utl::info FLW 974 "$name: $count loads behind ${prefix}_$buffered at\
      ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um,\
      driver [$inst getName] at ([format %.1f [expr {double($x0) / $dbu}]], [format %.1f [expr {double($y0) / $dbu}]])."
  }
  return [list $resized $buffered]
}
