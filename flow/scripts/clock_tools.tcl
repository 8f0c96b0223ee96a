# CLOCK SINKS
proc clock_sink_pins {clock} {
  return [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
}

# With both corners loaded, the late arrival is the slow corner's and the
# early arrival the fast corner's.
proc mean_clock_arrival {clock corner} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set total 0.0
  set count 0
  foreach pin [clock_sink_pins $clock] {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no timed clock pins on $clock"
  }
  return [expr {$total / $count}]
}

# LEAF BUFFERS
# The tree builder hangs a sink that forms a cluster of its own straight on a
# branch net, beside the next level's buffers, so its clock pin sees the
# branch wire's slew. Every clock net that drives both buffers and sinks gets
# a leaf buffer in front of its sinks, placed at their centre.
proc buffer_mixed_clock_nets {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        incr sinks
      } else {
        incr branches
      }
    }
    if {$branches > 0 && $sinks > 0} {
      lappend nets [$net getName]
    }
  }
  set index 0
  foreach name $nets {
    set loads {}
    set x 0.0
    set y 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![$master isSequential]} {
        continue
      }
      lappend loads $pin
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $loads]
    incr index
    insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $loads \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name clock_leaf_$index -net_name clock_leaf_net
  }
  return $index
}

# TREE BUFFER COPY
# A copy of a tree buffer on the same input net, at the same place, driving a
# new clock net, which is returned. The caller moves loads onto it.
proc copy_tree_buffer {block driver inst_name net_name} {
  set copy [odb::dbInst_create $block [$driver getMaster] $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $net
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  return $net
}

# LATENCY REPORT
# Insertion delay and skew over the register and macro clock pins of each
# clock, and the worst slew at those pins, in the current corner.
proc clock_latency_report {corner} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
    set arrivals {}
    set slew 0.0
    foreach pin [clock_sink_pins $name] {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals $arrival
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    lappend lines [format "%s %s sinks %d insertion min %.3f mean %.3f max %.3f skew %.3f sink slew max %.3f" \
      $corner $name [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] \
      [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $slew]
  }
  return $lines
}
