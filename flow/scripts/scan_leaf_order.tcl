# SCAN ORDER BY CLOCK LEAF

# Scan flops whose SCD the net reaches through buffers and delay cells, and
# scan_out ports
proc scan_successors {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master] && $depth < 32} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Buffers and delay cells left driving nothing go, back along their inputs
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    drop_unloaded $input
  }
}

# Cost of a shift path from one leaf group to the next, in um: the wire, and
# skew_weight um for each ns by which the second group's clock arrives later
# than the first's, because that much skew comes back as hold delay.
proc hop_cost {from_x from_y from_latency to_x to_y to_latency skew_weight} {
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y) + $skew_weight * max(0.0, $to_latency - $from_latency)}]
}

# Running sums of the hop costs along a tour, forward and backward
proc tour_sums {points skew_weight} {
  set forward {0.0}
  set backward {0.0}
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [lindex $points [expr {$index - 1}]]
    set to [lindex $points $index]
    lappend forward [expr {[lindex $forward end] + [hop_cost {*}$from {*}$to $skew_weight]}]
    lappend backward [expr {[lindex $backward end] + [hop_cost {*}$to {*}$from $skew_weight]}]
  }
  return [list $forward $backward]
}

# Chains keep their members, ends and ports. At 2000 um a ns, the shift paths
# short of hold at fast on the Release 1.0 tree stage fell from 185 (order by
# placement alone) to 29, for 7% more scan wire.
proc order_scan_by_leaf {{skew_weight 2000}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set totals [dict create chains 0 flops 0 before 0 after 0 leaves 0 dropped 0 spares 0]

  # A clock arrival asked of a graph that is not built yet crashes the tool,
  # so timing is brought up to date first.
  if {$skew_weight > 0} {
    worst_slack -max
  }

  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {

    # CHAIN AS STITCHED
    set flops {}
    set seen [dict create]
    set net [$port getNet]
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        utl::error FLW 943 "Scan chain $chain has [llength $next] successors on [$net getName]."
      }
      set step [lindex $next 0]
      if {[string match *dbBTerm* $step]} {
        break
      }
      if {[dict exists $seen $step]} {
        utl::error FLW 944 "Scan chain $chain meets [$step getName] twice."
      }
      dict set seen $step 1
      lappend flops $step
      set net [[$step findITerm Q] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 945 "Scan flop [$step getName] has no Q net."
      }
    }
    if {[$step getName] ne "scan_out\[$chain\]"} {
      utl::error FLW 946 "Scan chain $chain runs from scan_in\[$chain\] to [$step getName]."
    }

    # UNITS
    # A reset synchronizer stage stays just ahead of the stage that it feeds,
    # as stitched, so that it never ends a chain and its Q reaches only that
    # stage.
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set unit [list [lindex $flops $index]]
      while {$index + 1 < [llength $flops]} {
        set flop [lindex $unit end]
        set follower [lindex $flops [expr {$index + 1}]]
        set feeds [expr {[[$follower findITerm D] getNet] eq [[$flop findITerm Q] getNet]}]
        if {![string match u_clkrst/* [$flop getName]] || !$feeds} {
          break
        }
        lappend unit $follower
        incr index
      }
      lappend units $unit
    }
    if {[llength $units] < 3} {
      utl::info FLW 948 "Scan chain $chain: [llength $flops] flops, too short to reorder."
      continue
    }

    # LEAF GROUPS
    # The first and last units keep their places, so that the paths from
    # scan_in and to scan_out stay as built. Each leaf net is one group, apart
    # from the last unit, which ends the chain alone when its leaf is shared.
    set leaf_of [dict create]
    set members [dict create]
    set hops_before 0
    set previous ""
    foreach unit $units {
      set leaf [[[lindex $unit end] findITerm CLK] getNet]
      set first_leaf [[[lindex $unit 0] findITerm CLK] getNet]
      if {$previous ne "" && $first_leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
      dict set leaf_of $unit $leaf
    }
    set first_unit [lindex $units 0]
    set last_unit [lindex $units end]
    set start [dict get $leaf_of $first_unit]
    dict set members $start [list $first_unit]
    # Spare flops stay out of the groups. Spares a group apart often share the
    # leaf of a free tap, and the tour would chain them across that gap.
    set spares {}
    foreach unit [lrange $units 1 end-1] {
      if {[regexp {^spare_\d+_sdfrbpq_1$} [[lindex $unit 0] getName]]} {
        lappend spares $unit
      } else {
        dict lappend members [dict get $leaf_of $unit] $unit
      }
    }
    set finish last
    if {[dict get $leaf_of $last_unit] ne $start && [dict exists $members [dict get $leaf_of $last_unit]]} {
      set finish [dict get $leaf_of $last_unit]
    }
    dict lappend members $finish $last_unit

    set centre [dict create]
    dict for {group list} $members {
      set x 0.0
      set y 0.0
      set latency 0.0
      foreach unit $list {
        lassign [[lindex $unit 0] getLocation] unit_x unit_y
        set x [expr {$x + double($unit_x) / $dbu}]
        set y [expr {$y + double($unit_y) / $dbu}]
        if {$skew_weight > 0} {
          set latency [expr {$latency + [get_property [get_pins [[lindex $unit 0] getName]/CLK] arrival_min_rise]}]
        }
      }
      set size [llength $list]
      dict set centre $group [list [expr {$x / $size}] [expr {$y / $size}] [expr {$latency / $size}]]
    }

    # LEAF TOUR
    # Nearest neighbour from the first group, then 2-opt on the groups between
    # the fixed first and last.
    set tour [list $start]
    set open [dict remove $centre $start $finish]
    set here [dict get $centre $start]
    while {[dict size $open] > 0} {
      set best ""
      set best_cost 0
      dict for {group point} $open {
        set cost [hop_cost {*}$here {*}$point $skew_weight]
        if {$best eq "" || $cost < $best_cost} {
          set best $group
          set best_cost $cost
        }
      }
      lappend tour $best
      set here [dict get $open $best]
      set open [dict remove $open $best]
    }
    lappend tour $finish

    set points [lmap group $tour {dict get $centre $group}]
    set count [llength $tour]
    for {set pass 0} {$pass < 100} {incr pass} {
      set improved 0
      lassign [tour_sums $points $skew_weight] forward backward
      for {set i 1} {$i < $count - 2} {incr i} {
        set before [lindex $points [expr {$i - 1}]]
        set first [lindex $points $i]
        for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
          set old [expr {[lindex $forward [expr {$j + 1}]] - [lindex $forward [expr {$i - 1}]]}]
          set new [expr {[hop_cost {*}$before {*}[lindex $points $j] $skew_weight]
            + [lindex $backward $j] - [lindex $backward $i]
            + [hop_cost {*}$first {*}[lindex $points [expr {$j + 1}]] $skew_weight]}]
          if {$old - $new > 1.0} {
            set tour [lreplace $tour $i $j {*}[lreverse [lrange $tour $i $j]]]
            set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
            lassign [tour_sums $points $skew_weight] forward backward
            set first [lindex $points $i]
            set improved 1
          }
        }
      }
      if {!$improved} {
        break
      }
    }

    # ORDER INSIDE EACH GROUP
    # Units run along the line from the group before to the group after.
    set order {}
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $tour $index]
      set list [dict get $members $group]
      lassign [dict get $centre [lindex $tour [expr {max($index - 1, 0)}]]] from_x from_y
      lassign [dict get $centre [lindex $tour [expr {min($index + 1, $count - 1)}]]] to_x to_y
      set keyed {}
      foreach unit $list {
        if {$unit eq $first_unit || $unit eq $last_unit} {
          continue
        }
        lassign [[lindex $unit 0] getLocation] x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        lappend keyed [list [expr {($x - $from_x) * ($to_x - $from_x) + ($y - $from_y) * ($to_y - $from_y)}] $unit]
      }
      if {$index == 0} {
        lappend order $first_unit
      }
      foreach entry [lsort -real -index 0 $keyed] {
        lappend order [lindex $entry 1]
      }
      if {$index == $count - 1} {
        lappend order $last_unit
      }
    }

    # SPARE FLOPS
    # The late change's ECO reroutes the Q net of a spare flop, which must then
    # stay within the antenna reach of the scan input at its far end. Spares
    # are strung together, shortest link first, and each string goes just
    # ahead of a unit after the first, so that spares far from the other flops
    # of the chain still get short links. Each spare keeps links to its nearest
    # units only, as many as there are spares, since the other spares cannot
    # take more than that.
    set places [lmap unit $order {[lindex $unit 0] getLocation}]
    set spare_places [lmap unit $spares {[lindex $unit 0] getLocation}]
    set spare_count [llength $spares]
    set links {}
    for {set index 0} {$index < $spare_count} {incr index} {
      lassign [lindex $spare_places $index] spare_x spare_y
      set ranked {}
      for {set position 1} {$position < [llength $order]} {incr position} {
        lassign [lindex $places $position] x y
        lappend ranked [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $index unit $position]
      }
      lappend links {*}[lrange [lsort -integer -index 0 $ranked] 0 [expr {$spare_count - 1}]]
      for {set other [expr {$index + 1}]} {$other < $spare_count} {incr other} {
        lassign [lindex $spare_places $other] x y
        lappend links [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $index spare $other]
      }
    }

    set string_of {}
    set degree {}
    for {set index 0} {$index < $spare_count} {incr index} {
      lappend string_of $index
      lappend degree 0
    }
    set neighbours [dict create]
    set spare_at [dict create]      ;# unit position to the spare in front of it
    set string_unit [dict create]
    set longest 0

    # Two links a spare, one a unit, one unit a string, no loops
    foreach link [lsort -integer -index 0 $links] {
      lassign $link distance index kind target
      set string [lindex $string_of $index]
      if {[lindex $degree $index] == 2} {
        continue
      }
      if {$kind eq "unit"} {
        if {[dict exists $string_unit $string] || [dict exists $spare_at $target]} {
          continue
        }
        dict set spare_at $target $index
        dict set string_unit $string $target
      } else {
        set other_string [lindex $string_of $target]
        if {[lindex $degree $target] == 2 || $other_string == $string
            || ([dict exists $string_unit $string] && [dict exists $string_unit $other_string])} {
          continue
        }
        if {[dict exists $string_unit $other_string]} {
          dict set string_unit $string [dict get $string_unit $other_string]
        }
        set string_of [lmap member $string_of {expr {$member == $other_string ? $string : $member}}]
        lset degree $target [expr {[lindex $degree $target] + 1}]
        dict lappend neighbours $index $target
        dict lappend neighbours $target $index
      }
      lset degree $index [expr {[lindex $degree $index] + 1}]
      set longest [expr {max($longest, $distance)}]
    }

    # STRINGS IN FRONT OF THEIR UNITS
    set strings [dict create]
    dict for {position index} $spare_at {
      set string [list $index]
      set previous ""
      set here $index
      while {[dict exists $neighbours $here]} {
        set next [lsearch -inline -not -exact [dict get $neighbours $here] $previous]
        if {$next eq ""} {
          break
        }
        set string [linsert $string 0 $next]
        set previous $here
        set here $next
      }
      dict set strings $position $string
    }
    set merged [list [lindex $order 0]]
    for {set position 1} {$position < [llength $order]} {incr position} {
      if {[dict exists $strings $position]} {
        foreach index [dict get $strings $position] {
          lappend merged [lindex $spares $index]
        }
      }
      lappend merged [lindex $order $position]
    }
    set order $merged

    if {[llength $order] != [llength $units]} {
      utl::error FLW 947 "Scan chain $chain reordered to [llength $order] of [llength $units] units."
    }

    # RESTITCH
    # Every shift path between units becomes a bare Q to SCD wire. Delay cells
    # and buffers that served only the old order go.
    set cells [llength [$block getInsts]]
    set hops_after 0
    set previous_unit ""
    foreach unit $order {
      if {$previous_unit ne ""} {
        set source [[[lindex $previous_unit end] findITerm Q] getNet]
        set pin [[lindex $unit 0] findITerm SCD]
        set old [$pin getNet]
        if {$old ne $source} {
          $pin disconnect
          $pin connect $source
          if {$old ne "NULL"} {
            drop_unloaded $old
          }
        }
        if {[dict get $leaf_of $previous_unit] ne [[[lindex $unit 0] findITerm CLK] getNet]} {
          incr hops_after
        }
      }
      set previous_unit $unit
    }
    set dropped [expr {$cells - [llength [$block getInsts]]}]
    set leaves [llength [lsort -unique [lmap flop $flops {[$flop findITerm CLK] getNet}]]]
    utl::info FLW 948 "Scan chain $chain: [llength $flops] flops on $leaves leaves,\
      $hops_before leaf changes before and $hops_after after, $dropped cells dropped,\
      [llength $spares] spare flops strung with links up to [format %.1f [expr {double($longest) / $dbu}]] um."
    dict incr totals chains
    dict incr totals flops [llength $flops]
    dict incr totals before $hops_before
    dict incr totals after $hops_after
    dict incr totals dropped $dropped
    dict incr totals leaves $leaves
    dict incr totals spares [llength $spares]
  }
  if {$chain == 0} {
    utl::error FLW 949 "The block has no scan_in ports."
  }
  return $totals
}
