# HOLD AT ENDPOINTS
# repair_timing -hold puts its delay on the driving net, so every path from
# that driver carries it. In the third layout it put 4 ns of delay cells on
# the output of the lane's acc_p[1], the start of the forwarding adder's
# carry chain, for the short paths into the low sum bits.
# Delay cells go on each short endpoint's own branch first, one round at a
# time, before the general hold repair. An endpoint without setup_room ns of
# setup slack is left to that repair. Before detailed routing SRAM pins are
# left out, because the router's first iteration stalled for over 45 minutes
# on a layout with a strip of delay cells in front of each macro's pin edge.
# The SRAM inputs must be dropped from the register data pins as well, since
# timing counts a macro with setup checks as a register. Each endpoint is
# listed once and in order of its full name, because the delay cells are
# named in list order and the text of a pin handle, which holds its address,
# changes from run to run.
proc hold_endpoints {{with_macros 1}} {
  set pins [all_registers -data_pins]
  if {$with_macros} {
    set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    lappend pins {*}[get_pins -quiet -of_objects $macros -filter "direction == input"]
  }
  set by_name [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {!$with_macros && [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict set by_name [get_full_name $pin] $pin
  }
  set endpoints {}
  foreach name [lsort [dict keys $by_name]] {
    lappend endpoints [dict get $by_name $name]
  }
  return $endpoints
}

proc pad_hold {prefix endpoints margin setup_room delay_cell rounds parasitics} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    foreach pin $endpoints {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin && [get_property $pin slack_max] > $setup_room} {
        lappend short $pin
      }
    }
    utl::info FLW 973 "$prefix round $round: [llength $short] endpoints short of hold."
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr added
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  return $added
}
