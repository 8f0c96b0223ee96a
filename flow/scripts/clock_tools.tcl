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

# RULE NETS
# The detailed router can write a rule net with the far end of one segment
# lost where it read the net's wire from the database instead of laying it
# in the same run, and its own connectivity check does not see it (run
# record "Clock distribution rule"). The ECO routes therefore unwire every
# rule net first. A broken wire holds a path of one point with no via on it.
proc unwire_rule_nets {block} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  return $unwired
}

proc broken_rule_nets {block} {
  set broken {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set points 2
    set lost 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH} {
        set lost [expr {$lost || $points == 1}]
        set points 0
      } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
        set lost [expr {$lost || $points == 1}]
        set points 1
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        incr points
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA \
        $::odb::dbWireDecoder_RECT]} {
        set points 2
      }
    }
    if {$lost || $points == 1} {
      lappend broken [$net getName]
    }
  }
  return $broken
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

# AIMS OF THE TREE
# Port registers, the two clocks' means, the crossing pairs and the sink
# slew, each against its aim in the current corner. A line that starts with
# MISS names an aim that is not met.
proc port_register_cells {} {
  set data_ports [get_ports {s_frame_* s_map_* m_wave_tready s_axil_*} -filter "direction == input"]
  set cells [dict create]
  foreach path [find_timing_paths -from $data_ports -group_path_count 100000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input" || [get_property $start is_clock]} {
      catch {dict set cells [get_full_name [get_cells -of_objects $start]] 1}
    }
  }
  return $cells
}

proc pin_arrival {pin property} {
  set arrival [get_property $pin $property]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

proc clock_aims_report {corner aims} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set port_cells [port_register_cells]
  set lines {}
  set means [dict create]
  foreach clock {clk axil_clk} {
    set arrivals {}
    set port_arrivals {}
    set slew 0.0
    foreach pin [clock_sink_pins $clock] {
      set arrival [pin_arrival $pin $property]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals $arrival
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_arrivals $arrival
      }
    }
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    dict set means $clock $mean
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set offset 0.0
    foreach arrival $port_arrivals {
      set offset [expr {max($offset, abs($arrival - $mean))}]
    }
    lappend lines [list "$clock insertion mean" $mean [dict get $aims insertion] [expr {$corner eq "slow"}]]
    lappend lines [list "$clock skew" $skew [dict get $aims skew] [expr {$corner eq "slow"}]]
    lappend lines [list "$clock port registers ([llength $port_arrivals]) from mean" $offset \
      [dict get $aims port] [expr {$corner in {slow fast}}]]
    lappend lines [list "$clock sink slew" $slew [dict get $aims slew] [expr {$corner eq "slow"}]]
  }
  lappend lines [list "axil_clk mean from clk mean" [expr {abs([dict get $means axil_clk] - [dict get $means clk])}] \
    [dict get $aims means] [expr {$corner in {slow fast}}]]

  # Crossing pairs: capture clock pin minus launch clock pin. The pairs are
  # collected first, because an arrival query can free the path ends.
  foreach {from to} {clk axil_clk axil_clk clk} {
    set pairs {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1] {
      lappend pairs [lmap pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0
      }]
    }
    set skews {}
    foreach pair $pairs {
      lassign [lmap pin $pair {pin_arrival $pin $property}] launch_arrival capture_arrival
      if {$launch_arrival ne "" && $capture_arrival ne ""} {
        lappend skews [expr {$capture_arrival - $launch_arrival}]
      }
    }
    if {[llength $skews]} {
      lappend lines [list "$from to $to crossing pairs ([llength $skews]) capture minus launch, largest" \
        [tcl::mathfunc::max {*}$skews] "" 0]
      lappend lines [list "$from to $to crossing pairs, smallest" [tcl::mathfunc::min {*}$skews] "" 0]
    }
  }

  set report {}
  foreach line $lines {
    lassign $line name value limit judged
    if {$limit eq "" || !$judged} {
      lappend report [format "%s %s %.3f ns" $corner $name $value]
    } elseif {$value <= $limit} {
      lappend report [format "%s %s %.3f ns, aim %.3f, met" $corner $name $value $limit]
    } else {
      lappend report [format "MISS %s %s %.3f ns, aim %.3f" $corner $name $value $limit]
    }
  }
  return $report
}

# AXI CLOCK LATENCY
# The axil_clk tree is far smaller than the clk tree. A string of buffers
# behind its port buffer brings its mean register latency up to that of clk,
# so that the synchronous crossings need little hold repair. The first
# buffer measures the step, the rest go in at once, and single buffers close
# the gap to 0.08 ns at slow.
proc axil_gap {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
}

proc add_axil_delay {count {parasitics -placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_buffer [$block findInst clock_axil_port]
  set net [[$port_buffer getFirstOutput] getNet]
  lassign [$port_buffer getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set name axil_clk_delay_[incr ::axil_delay_index]
    insert_buffer -buffer_cell $::env(CTS_ROOT_DELAY_CELL) -net [$net getName] \
      -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name \
      -net_name ${name}_net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] getFirstOutput] getNet] setSigType CLOCK
      }
    }
  }
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
}

# The buffer next to the port buffer goes first.
proc remove_axil_delay {} {
  set block [ord::get_db_block]
  set net [[[$block findInst clock_axil_port] getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match axil_clk_delay_* [[$iterm getInst] getName]]} {
      remove_clock_buffer [$iterm getInst]
      return 1
    }
  }
  return 0
}

proc last_axil_delay_index {} {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^axil_clk_delay_([0-9]+)$} [$inst getName] -> index]} {
      set last [expr {max($last, $index)}]
    }
  }
  return $last
}
