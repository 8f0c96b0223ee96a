# DISTRIBUTION DETOURS
# Each distribution, tile and tap net's global-route guide is measured
# against the spread of its pins: the spanning tree over them, each edge as
# long as the path that the tree stage lays round the SRAM stacks
# (clock_tree.tcl, CHANNEL PATHS). A net whose guide runs more than
# CLOCK_DETOUR_LIMIT um beyond that stops the flow at global route, with the
# net named. The sum of the excess from the port down to each tap stage goes
# into the report. A net of more than two pins is measured against its
# spanning tree, which can be longer than the router's Steiner tree, so a
# detour on such a net reads short.
proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc spanning_length {points {distance manhattan}} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reached [dict create 0 1]
  set nearest [lrepeat $count Inf]
  set last 0
  set total 0
  for {set step 1} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[dict exists $reached $index]} {
        continue
      }
      set length [{*}$distance [lindex $points $last] [lindex $points $index]]
      if {$length < [lindex $nearest $index]} {
        lset nearest $index $length
      }
      if {$best < 0 || [lindex $nearest $index] < [lindex $nearest $best]} {
        set best $index
      }
    }
    dict set reached $best 1
    set total [expr {$total + [lindex $nearest $best]}]
    set last $best
  }
  return $total
}

# A guide box is one routing cell wide across its run, so its run is the
# long side less the short one.
proc guide_run_length {boxes} {
  set total 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set width [expr {abs($x1 - $x0)}]
    set height [expr {abs($y1 - $y0)}]
    set total [expr {$total + max($width, $height) - min($width, $height)}]
  }
  return $total
}

proc distribution_net {name} {
  if {[string match clock_local_* $name]} {
    return 0
  }
  return [expr {$name in {clk axil_clk} || [regexp {^clock_(core|axil)_} $name] || \
    [regexp {^clock_repeater_} $name] || [regexp {^axil_clk_delay_} $name]}]
}

proc net_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  return $points
}

proc channel_distance {from to} {
  return [path_length [channel_path $from $to $::clock_detour_dbu]]
}

# Excess of the distribution nets from the port down to a tap stage. A net
# within two routing cells of its spread counts as none.
set ::clock_detour_noise 15

proc path_excess {stage excess} {
  set total 0.0
  set nets {}
  set inst $stage
  while {1} {
    set net [[clock_input $inst] getNet]
    if {[dict exists $excess [$net getName]]} {
      set extra [dict get $excess [$net getName]]
      if {$extra > $::clock_detour_noise} {
        set total [expr {$total + $extra}]
        lappend nets [format "%s %.0f um" [$net getName] $extra]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $total $nets]
    }
    set inst [$driver getInst]
  }
}

proc check_clock_detours {block limit report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_detour_dbu $dbu
  set ::clock_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set report [open $report_file w]
  puts $report "net pins spread_um guide_um excess_um"
  set excess [dict create]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![distribution_net [$net getName]]} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set points [net_pin_points $net]
    set spread [expr {[spanning_length $points channel_distance] / double($dbu)}]
    set guide [expr {[guide_run_length $boxes] / double($dbu)}]
    if {![llength $boxes] && $spread > 0} {
      lappend unrouted [$net getName]
    }
    dict set excess [$net getName] [expr {$guide - $spread}]
    puts $report [format "%s %d %.1f %.1f %.1f" [$net getName] [llength $points] $spread $guide \
      [dict get $excess [$net getName]]]
  }
  if {![dict size $excess]} {
    close $report
    utl::error FLW 992 "No clock distribution net found for the detour check."
  }
  if {[llength $unrouted]} {
    close $report
    utl::error FLW 991 "Clock distribution nets without a global route: [join $unrouted {, }]."
  }

  # Paths from the port to each tap stage, for the record
  puts $report "tap_stage path_excess_um nets"
  set worst_path ""
  foreach stage [concat [tap_stages clock_core] [tap_stages clock_axil]] {
    lassign [path_excess $stage $excess] total nets
    puts $report [format "%s %.1f %s" [$stage getName] $total [join $nets {, }]]
    if {$worst_path eq "" || $total > [lindex $worst_path 1]} {
      set worst_path [list [$stage getName] $total]
    }
  }
  close $report

  set over {}
  set worst ""
  dict for {name extra} $excess {
    if {$extra > $limit} {
      lappend over [format "%s (%.0f um)" $name $extra]
    }
    if {$worst eq "" || $extra > [lindex $worst 1]} {
      set worst [list $name $extra]
    }
  }
  if {[llength $over]} {
    utl::error FLW 993 "[llength $over] clock distribution nets run over $limit um beyond their pin spread:\
      [join $over {, }]."
  }
  utl::info FLW 994 [format "%d clock distribution nets checked, largest excess %.0f um (%s), limit %s um;\
    largest sum from the port to a tap stage %.0f um (%s)." [dict size $excess] [lindex $worst 1] \
    [lindex $worst 0] $limit [lindex $worst_path 1] [lindex $worst_path 0]]
}
