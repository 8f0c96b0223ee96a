# CLOCK SINKS
# Register clock pins in the fanout of one clock port, each with the clock
# gate that it sits behind, or an empty gate where it is free. The SRAM
# clock pins are held out of the build before this runs.
proc clock_port_sinks {block port} {
  set sinks {}
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match *lgcp* [$master getName]]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks [list $iterm $gate]
      } else {
        utl::error FLW 801 "[$inst getName] ([$master getName]) sits on the $port tree before it is built."
      }
    }
  }
  return $sinks
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc place_clock_cell {inst x y} {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_clock_cell {block master_name inst_name net_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 802 "No cell $master_name for the clock tree."
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst getFirstOutput] connect $net
  place_clock_cell $inst $x $y
  return $inst
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  utl::error FLW 803 "[$inst getName] has no clock input."
}

# TAPS
# The core is cut into a grid of tiles. The sinks of one gate, or the free
# sinks of one port, that fall in one tile form a tap with its own stage: the
# gate itself or a copy of it, or a buffer of the same delay on free sinks,
# so that every sink passes exactly one tap stage. A tile with fewer than
# min_sinks of a group gives them to the group's nearest tap, and a tap over
# max_sinks, more than its local tree can take, is split.
proc build_clock_taps {block port prefix grid min_sinks max_sinks free_cell} {
  set core [$block getCoreArea]
  lassign $grid columns rows
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $rows}]

  set members_by_key [dict create]
  foreach entry [clock_port_sinks $block $port] {
    lassign $entry iterm gate
    lassign [iterm_location $iterm] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
    dict lappend members_by_key [list $gate [list $row $column]] [list $iterm $x $y]
  }
  # A tile part on the far side of a macro counts as a tile of its own.
  set groups [dict create]
  dict for {key members} $members_by_key {
    lassign $key gate tile
    set part 0
    foreach points [split_at_macros $members] {
      dict set groups $gate [list {*}$tile [incr part]] $points
    }
  }

  # Tap tiles of each group, then the stray sinks to the nearest of them
  set taps {}
  dict for {gate tiles} $groups {
    set kept [dict filter $tiles script {tile members} {expr {[llength $members] >= $min_sinks}}]
    if {![dict size $kept]} {
      set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {tile members} $tiles {list $tile [llength $members]}]]] 0]
      set kept [dict create $largest [dict get $tiles $largest]]
    }
    set centres [dict create]
    dict for {tile members} $kept {
      dict set centres $tile [centroid [lmap member $members {lrange $member 1 2}]]
    }
    dict for {tile members} $tiles {
      if {[dict exists $kept $tile]} {
        continue
      }
      foreach member $members {
        lassign $member iterm x y
        set best ""
        set best_distance 0
        dict for {kept_tile centre} $centres {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if {$best eq "" || $distance < $best_distance} {
            set best $kept_tile
            set best_distance $distance
          }
        }
        dict lappend kept $best $member
      }
    }
    dict for {tile members} $kept {
      foreach part [halve_points $members $max_sinks] {
        lappend taps [list $gate $tile $part]
      }
    }
  }

  # Tap stages
  # A gate's first tap keeps the gate. Its copies share the enable and test
  # pins, and every stage drives a new net that the tree builder expands.
  set index 0
  set stages {}
  set old_nets {}
  foreach tap $taps {
    lassign $tap gate tile members
    lassign [centroid [lmap member $members {lrange $member 1 2}]] x y
    incr index
    set net_name ${prefix}_tap_net_$index
    if {$gate eq ""} {
      set stage [new_clock_cell $block $free_cell ${prefix}_tap_$index $net_name $x $y]
    } elseif {[dict exists $stages $gate]} {
      set stage [new_clock_cell $block [[$gate getMaster] getName] "[$gate getName]_tap_$index" $net_name $x $y]
      foreach pin {GATE SCE} {
        [$stage findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
    } else {
      set stage $gate
      lappend old_nets [[$gate findITerm GCLK] getNet]
      [$gate findITerm GCLK] disconnect
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      place_clock_cell $gate $x $y
    }
    dict lappend stages $gate $stage
    set tap_net [$block findNet $net_name]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend ::clock_tap_nets $net_name
    lappend ::clock_tap_stages [list $port [lrange $tile 0 1] $stage]
  }

  foreach net $old_nets {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $taps]
}

# DISTRIBUTION
# Each tile with taps gets one buffer that drives its tap stages. From the
# port a trunk runs to one central buffer, and from there branch buffers
# reach the tile buffers. Every level of the branches splits its tiles into
# up to fanout groups, by halves across the wider side, and a group of one
# still gets its buffer, so that every tile lies the same number of stages
# from the centre.
proc split_points {points parts} {
  if {$parts < 2 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set groups {}
  foreach part $halves {
    lappend groups {*}[split_points $part [expr {$parts / 2}]]
  }
  return $groups
}

# A branch buffer stands at the point of its group's bounding box nearest to
# its driver. Every path then runs the plain Manhattan distance from the
# centre to its tile, with no detour through a group's middle.
proc build_clock_branches {block net from points prefix cell fanout levels} {
  if {$levels == 0} {
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return
  }
  foreach group [split_points $points $fanout] {
    lassign [point_bounds $group] left bottom right top
    set x [expr {max($left, min($right, [lindex $from 0]))}]
    set y [expr {max($bottom, min($top, [lindex $from 1]))}]
    set index [incr ::clock_branch_index]
    set buffer [new_clock_cell $block $cell ${prefix}_branch_$index ${prefix}_branch_net_$index $x $y]
    [$buffer findITerm A] connect $net
    build_clock_branches $block [[$buffer getFirstOutput] getNet] [list $x $y] $group $prefix $cell $fanout \
      [expr {$levels - 1}]
  }
}

# The central point is the core point, on a 10 um grid, that gives the
# shortest longest path from the port to a tile buffer, so that the trunk and
# the longest branch together are no longer than the clock must run anyway.
proc distribution_point {block port_x port_y points} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {10 * $dbu}]
  set best ""
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
      set trunk [expr {abs($x - $port_x) + abs($y - $port_y)}]
      set longest 0
      set total 0
      foreach point $points {
        set branch [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
        set longest [expr {max($longest, $branch)}]
        incr total $branch
      }
      set cost [list [expr {$trunk + $longest}] $total]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0] || \
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $x $y]
      }
    }
  }
  return [lrange $best 2 3]
}

proc build_clock_distribution {block port prefix trunk_cell branch_cell tile_cell fanout stage_limit \
  {centre_point ""} {levels ""}} {
  set tiles [dict create]
  foreach entry $::clock_tap_stages {
    lassign $entry stage_port tile stage
    if {$stage_port eq $port} {
      dict lappend tiles $tile $stage
    }
  }

  # One buffer for the stages of a tile on each side of a macro
  set points {}
  set index 0
  dict for {tile stages} $tiles {
    set located [lmap stage $stages {list $stage {*}[iterm_location [clock_input $stage]]}]
    foreach part [group_points $located $stage_limit] {
      lassign [centroid [lmap entry $part {lrange $entry 1 2}]] x y
      incr index
      set buffer [new_clock_cell $block $tile_cell ${prefix}_tile_$index ${prefix}_tile_net_$index $x $y]
      set net [[$buffer getFirstOutput] getNet]
      foreach entry $part {
        set input [clock_input [lindex $entry 0]]
        $input disconnect
        $input connect $net
      }
      lappend points [list [$buffer findITerm A] $x $y]
    }
  }

  # The trunk starts with a buffer at the pin, so that the port's driver
  # sees one input and no wire.
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    utl::error FLW 804 "[[$iterm getInst] getName] is still on $port after the taps were built."
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_buffer [new_clock_cell $block $trunk_cell ${prefix}_port ${prefix}_port_net \
    [$pin_box xMin] [$pin_box yMin]]
  [$port_buffer findITerm A] connect $port_net
  if {$centre_point eq ""} {
    set centre_point [distribution_point $block {*}[iterm_location [$port_buffer findITerm A]] $points]
  }
  set centre [new_clock_cell $block $trunk_cell ${prefix}_centre ${prefix}_centre_net {*}$centre_point]
  [$centre findITerm A] connect [[$port_buffer getFirstOutput] getNet]
  if {$levels eq ""} {
    set levels [expr {max(1, int(ceil(log([llength $points]) / log($fanout))) - 1)}]
  }
  set ::clock_branch_index 0
  build_clock_branches $block [[$centre getFirstOutput] getNet] $centre_point $points $prefix $branch_cell \
    $fanout $levels
  utl::info FLW 805 "$port: [llength $points] tile buffers, $levels branch levels, $::clock_branch_index branch buffers."
  return [list $centre_point $levels]
}

# CHANNEL PATHS
# The global router does not take a clock wire upright across an SRAM stack:
# Metal4 is blocked over the macros (route_pre.tcl). On the Release 1.1
# layout it took the five distribution nets whose repeaters stood on two
# sides of a lane stack round the stack's end, at 2.8 to 3.6 times their
# length, and so the taps below them arrived 0.30 to 0.37 ns later than the
# tree stage had balanced them. Nor did it use the 60 um gap between the two
# lane stacks for them; runs along x over a macro it does take, on Metal5.
# With CLOCK_CHANNEL_PATHS at 1, a distribution path is the cheapest of the
# two L shapes and of the Z shapes that turn clock_channel_offset um beside
# a macro's edge, where each um of an upright run over a macro, or within
# clock_upright_gap um of one at either side, costs as much as
# clock_upright_cost um of free wire. At 0 it is the L shape that runs
# along x first, as in Release 1.1.
set ::clock_upright_cost 20
set ::clock_upright_gap 35
set ::clock_channel_offset 40

proc run_over_macros {x0 y0 x1 y1 dbu} {
  set over 0
  set gap [expr {$::clock_upright_gap * $dbu}]
  foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    if {$x0 == $x1 && $y0 != $y1 && $x0 > $left - $gap && $x0 < $right + $gap} {
      set over [expr {$over + max(0, min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom))}]
    }
  }
  return $over
}

proc path_cost {points dbu} {
  set cost 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set cost [expr {$cost + abs($x1 - $x0) + abs($y1 - $y0) + $::clock_upright_cost * [run_over_macros $x0 $y0 $x1 $y1 $dbu]}]
  }
  return $cost
}

proc channel_path {start end dbu} {
  lassign $start x0 y0
  lassign $end x1 y1
  set candidates [list [list $start [list $x1 $y0] $end]]
  if {!$::env(CLOCK_CHANNEL_PATHS)} {
    return [lindex $candidates 0]
  }
  lappend candidates [list $start [list $x0 $y1] $end]
  set offset [expr {$::clock_channel_offset * $dbu}]
  foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    foreach x [list [expr {$left - $offset}] [expr {$right + $offset}]] {
      lappend candidates [list $start [list $x $y0] [list $x $y1] $end]
    }
    foreach y [list [expr {$bottom - $offset}] [expr {$top + $offset}]] {
      lappend candidates [list $start [list $x0 $y] [list $x1 $y] $end]
    }
  }
  set best ""
  foreach path $candidates {
    set cost [path_cost $path $dbu]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $path]
    }
  }
  return [lindex $best 1]
}

# The point at a given length along a path of axis-parallel runs, counted
# the same way as the plain L path of Release 1.1, so that the L shape puts
# its repeaters where that release did
proc point_along {points along} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $run} {
      if {$y0 == $y1} {
        return [list [expr {$x0 + ($x1 - $x0 < 0 ? -$along : $along)}] $y0]
      }
      return [list $x0 [expr {$y0 + ($y1 - $y0 < 0 ? -1 : 1) * $along}]]
    }
    set along [expr {$along - $run}]
  }
  return [lindex $points end]
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# REPEATERS
# A distribution net gets repeaters along its channel path, every
# spacing um at most. Where the net has several loads, each load farther
# than isolate um gets its first repeater at the driver, so that no driver
# carries more than one long wire.
proc repeat_clock_net {net cell spacing isolate prefix} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$spacing * $dbu}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set start [list [$box xMin] [$box yMin]]
  } else {
    set start [iterm_location $driver]
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set added 0
  foreach load $loads {
    set path [channel_path $start [iterm_location $load] $dbu]
    set length [path_length $path]
    set segments [expr {max(1, int(ceil(double($length) / $limit)))}]
    set first [expr {[llength $loads] > 1 && $length > $isolate * $dbu ? 0 : 1}]
    for {set step [expr {$segments - 1}]} {$step >= $first} {incr step -1} {
      lassign [point_along $path [expr {double($length) * $step / $segments}]] x y
      set name ${prefix}_[incr ::clock_repeater_index]
      insert_buffer -buffer_cell $cell -net [[$load getNet] getName] -load_pins [sta_pin $load] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
      set new_net [$load getNet]
      $new_net setSigType CLOCK
      set load [[[$new_net getFirstOutput] getInst] findITerm A]
      incr added
    }
  }
  return $added
}

proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  utl::error FLW 806 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

# LOCAL TREES
# Below each tap stage the tree has a fixed depth: a root buffer, then
# buffers of up to fanout loads, then leaf buffers of up to leaf_size sinks.
# Loads are grouped by halves across the wider side, so that each group is
# compact and holds at most its share. A group of one still gets its buffer,
# so every sink of a tap lies the same number of stages below it.
proc point_bounds {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Points on both sides of a macro are split at the macro's middle, again
# until no macro lies between the points of a part.
proc split_at_macros {points} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  lassign [point_bounds $points] left bottom right top
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$bottom < $y0 && $top > $y1 && $left < $x1 && $right > $x0} {
      set axis 2
      set middle [expr {($y0 + $y1) / 2}]
    } elseif {$left < $x0 && $right > $x1 && $bottom < $y1 && $top > $y0} {
      set axis 1
      set middle [expr {($x0 + $x1) / 2}]
    } else {
      continue
    }
    set low {}
    set high {}
    foreach point $points {
      if {[lindex $point $axis] < $middle} {
        lappend low $point
      } else {
        lappend high $point
      }
    }
    return [concat [split_at_macros $low] [split_at_macros $high]]
  }
  return [list $points]
}

proc group_points {points size {span ""}} {
  set groups {}
  foreach part [split_at_macros $points] {
    lappend groups {*}[halve_points $part $size $span]
  }
  return $groups
}

# Halves until each group holds at most size points and, where span (dbu) is
# given, its bounding box is at most span wide and high together.
proc halve_points {points size {span ""}} {
  set total [llength $points]
  if {$total < 2} {
    return [list $points]
  }
  lassign [point_bounds $points] left bottom right top
  if {$total <= $size && ($span eq "" || $right - $left + $top - $bottom <= $span)} {
    return [list $points]
  }
  set count [expr {max(2, int(ceil(double($total) / $size)))}]
  set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set split [expr {$total * ($count / 2) / $count}]
  return [concat [halve_points [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
    [halve_points [lrange $sorted $split end] $size $span]]
}

proc nearest_point {points x y} {
  set best [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) < \
      abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)} {
      set best $point
    }
  }
  return [lrange $best 1 2]
}

# Above the leaves a buffer stands at the load nearest to its group's centre,
# which is a placed buffer, so that no level lands on a macro. The tap stage
# then moves next to its root.
proc build_local_tree {block tap_net prefix cells sizes leaf_span} {
  set points {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set buffers 0
  set level 0
  foreach cell $cells size $sizes {
    set next {}
    # The root level is not cut at macros: a second root beyond a macro
    # would hang on the weak tap stage with the macro's width of wire.
    set span [expr {$level == 0 ? $leaf_span * [$block getDbUnitsPerMicron] : ""}]
    if {$level == [llength $cells] - 1} {
      set groups [halve_points $points $size]
    } else {
      set groups [group_points $points $size $span]
    }
    foreach group $groups {
      lassign [centroid [lmap point $group {lrange $point 1 2}]] x y
      if {$level > 0} {
        lassign [nearest_point $group $x $y] x y
      }
      set name ${prefix}_[incr ::clock_local_index]
      set buffer [new_clock_cell $block $cell $name ${name}_net $x $y]
      set net [[$buffer getFirstOutput] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $tap_net
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set points $next
    incr level
  }
  lassign [centroid [lmap point $points {lrange $point 1 2}]] x y
  place_clock_cell [[$tap_net getFirstOutput] getInst] {*}[nearest_point $points $x $y]
  return $buffers
}

# SINKS BELOW A CELL
proc clock_sinks_below {inst} {
  set sinks {}
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match *antenna* [[$load getMaster] getName]]} {
        continue
      }
      set output [$load getFirstOutput]
      if {[[$load getMaster] isBlock] || [[$load getMaster] isSequential] && ![string match *lgcp* \
        [[$load getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $sinks
}

proc mean_pin_arrival {iterms property} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta_pin $iterm] $property]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no timed clock pins"
  }
  return [expr {$total / $count}]
}

# LEAF SIZES
# A local buffer whose loads see more than slew_limit ns at slow moves to
# the next cell of the list, so that each buffer is sized to its load.
proc size_clock_buffers {block cells slew_limit} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clock_local_* [$inst getName]] && ![string match cts_sram_* [$inst getName]]} {
      continue
    }
    set position [lsearch -exact $cells [[$inst getMaster] getName]]
    if {$position < 0 || $position == [llength $cells] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    if {$worst > $slew_limit} {
      replace_cell [$inst getName] [lindex $cells [expr {$position + 1}]]
      incr resized
    }
  }
  return $resized
}

# DISTRIBUTION RULE
# The port, centre, branch, tile and repeater nets and the axil_clk delay
# string. Tap nets and the delay stages in front of tap stages keep the
# default rule: on the Release 1.1.1 tree they span 2 to 36 um among the
# cells' pins, where double spacing costs tracks and gains nothing.
proc distribution_rule_net {name} {
  if {[string match *_tap_net_* $name]} {
    return 0
  }
  foreach pattern {clock_core_* clock_axil_* clock_repeater_* axil_clk_delay_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# LATENCY BALANCE
# Each tap stage whose sinks arrive more than window ns before the target at
# slow gets buffers in front of its input, as many whole units as the gap
# holds, so that it is never pushed past the target.
proc tap_means {stages} {
  return [lmap stage $stages {mean_pin_arrival [clock_sinks_below $stage] arrival_max_rise}]
}

proc tap_stages {port_prefix} {
  set stages {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${port_prefix}_tap_net_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
      lappend stages [[$net getFirstOutput] getInst]
    }
  }
  return $stages
}

# Delay buffers in front of a tap stage, nearest first
proc tap_delay_cells {stage} {
  set cells {}
  set input [clock_input $stage]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $cells
    }
    lappend cells [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
}

# A delay buffer goes by the resizer's own command, which keeps the
# parasitics of its nets in step: cells and nets removed in the database
# leave the next repair_design stopping on EST-0104.
proc remove_clock_buffer {inst} {
  remove_buffers [list [$inst getName]]
}

proc balance_clock_taps {stages target window delay_cell unit prefix {means ""}} {
  if {$means eq ""} {
    set means [tap_means $stages]
  }
  set added 0
  foreach stage $stages mean $means {
    set count [expr {int(floor(($target - $window - $mean) / $unit)) + 1}]
    set input [clock_input $stage]
    lassign [$stage getLocation] x y
    set dbu [[$stage getBlock] getDbUnitsPerMicron]
    for {set step 0} {$step < $count} {incr step} {
      set name ${prefix}_[incr ::clock_delay_index]
      insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] -load_pins [sta_pin $input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name \
        -net_name ${name}_net
      [$input getNet] setSigType CLOCK
      incr added
    }
  }
  return $added
}

# REBALANCE ON ROUTED DELAYS
# Once the distribution is routed, the latest tap without delay buffers
# sets the target. A tap later than that by more than half a unit loses
# delay buffers, and a tap more than window ns early gains them.
proc rebalance_clock_taps {stages window delay_cell unit prefix} {
  set means [tap_means $stages]
  set free {}
  foreach stage $stages mean $means {
    if {![llength [tap_delay_cells $stage]]} {
      lappend free $mean
    }
  }
  set target [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : $means}]]
  set removed 0
  set kept_stages {}
  set kept_means {}
  foreach stage $stages mean $means {
    set cells [tap_delay_cells $stage]
    set count [expr {min([llength $cells], round(($mean - $target) / $unit))}]
    if {$count > 0} {
      foreach inst [lrange $cells 0 [expr {$count - 1}]] {
        remove_clock_buffer $inst
        incr removed
      }
    } else {
      lappend kept_stages $stage
      lappend kept_means $mean
    }
  }
  set added [balance_clock_taps $kept_stages $target $window $delay_cell $unit $prefix $kept_means]
  detailed_placement
  return [list $target $removed $added]
}

# TAP ARRIVALS
# Mean sink arrival below each tap stage, for the record of each stage
proc write_tap_arrivals {file_name} {
  set report [open $file_name w]
  puts $report "tap_stage clock delay_cells sinks mean_ns"
  foreach {prefix clock} {clock_core clk clock_axil axil_clk} {
    set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [tap_stages $prefix]]
    foreach stage $stages mean [tap_means $stages] {
      puts $report [format "%s %s %d %d %.4f" [$stage getName] $clock [llength [tap_delay_cells $stage]] \
        [llength [clock_sinks_below $stage]] $mean]
    }
  }
  close $report
}
