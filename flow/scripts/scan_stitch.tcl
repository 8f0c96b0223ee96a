# SCAN STITCH

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Root clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst pin} {
  upvar 1 block block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Sort scan flops by clock
set chains_by_clock [dict create clk {} axil_clk {}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $root]} {
    utl::error FLW 940 "Scan flop [$inst getName] has no clock from clk or axil_clk."
  }
  dict lappend chains_by_clock $root $inst
}

# A synchronizer's first stage samples a reset port. It is stitched just
# ahead of its second stage, so it never ends a chain and its output still
# reaches only that stage.
proc port_driven {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set first_stages [dict create]
foreach inst [concat [dict get $chains_by_clock clk] [dict get $chains_by_clock axil_clk]] {
  if {![string match u_clkrst/* [$inst getName]] || ![port_driven [[$inst findITerm D] getNet]]} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      dict set first_stages [$load getInst] $inst
    }
  }
}
set held [dict values $first_stages]

proc with_first_stages {insts} {
  upvar 1 first_stages first_stages held held
  set result {}
  foreach inst $insts {
    if {$inst in $held} {
      continue
    }
    if {[dict exists $first_stages $inst]} {
      lappend result [dict get $first_stages $inst]
    }
    lappend result $inst
  }
  return $result
}

# Serpentine over columns of about 40 um inside one strip, north and south in
# turn. The column count is even, so a chain starts and ends at the south
# edge, where its ports are. Columns span the strip from west to east, and a
# spare flop outside that span joins the nearest column.
proc strip_order {insts west east start_west} {
  upvar 1 dbu dbu
  set columns [expr {max(2, 2 * round(($east - $west) / (80.0 * $dbu)))}]
  set width [expr {($east - $west + 1) / double($columns)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(floor(($x - $west) / $width))))}]
    if {!$start_west} {
      set column [expr {$columns - 1 - $column}]
    }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc nearest_flop {candidates target} {
  lassign [$target getLocation] target_x target_y
  set nearest ""
  foreach inst $candidates {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return $nearest
}

# STRIPS
# Each clk chain takes a strip of the die, west to east in chain order, with
# an equal share of the flops, spares included. A first stage stays in the
# strip of its second stage.
set clk_chains $::env(SCAN_CHAINS_CLK)
set spares {}
set plain {}
foreach inst [dict get $chains_by_clock clk] {
  if {[regexp {^spare_\d+_sdfrbpq_1$} [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend plain $inst
  }
}
set keyed [lmap inst $plain {list [lindex [$inst getLocation] 0] $inst}]
set plain_by_x [with_first_stages [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]]
set total [llength [dict get $chains_by_clock clk]]
set targets {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend targets [expr {$total / $clk_chains + ($chain < $total % $clk_chains)}]
}

# SPARE ANCHORS
# The late change's ECO reroutes the Q net of a spare flop, and that net must
# stay within the antenna reach of the scan input at its far end (174 um for
# sg13g2_sdfrbpq_1). Each spare therefore goes to the chain of the plain flop
# that it reaches by the shortest path of hops within that reach, through
# other spares where needed, so that the reorder by leaf can string it there.
# A spare that reaches no plain flop keeps the strip that holds it.
set reach [expr {174 * $dbu}]
array unset plain_bucket
foreach inst $plain {
  lassign [$inst getLocation] x y
  lappend plain_bucket([expr {$x / $reach}],[expr {$y / $reach}]) $inst
}

# Plain flops within reach of each spare
set cost [dict create]
set anchor [dict create]
foreach spare $spares {
  lassign [$spare getLocation] x y
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]"
      if {![info exists plain_bucket($key)]} {
        continue
      }
      foreach inst $plain_bucket($key) {
        lassign [$inst getLocation] plain_x plain_y
        set distance [expr {abs($plain_x - $x) + abs($plain_y - $y)}]
        if {$distance <= $reach && (![dict exists $cost $spare] || $distance < [dict get $cost $spare])} {
          dict set cost $spare $distance
          dict set anchor $spare $inst
        }
      }
    }
  }
}

# Spare pairs within reach
set neighbours [dict create]
for {set index 0} {$index < [llength $spares]} {incr index} {
  set spare [lindex $spares $index]
  lassign [$spare getLocation] x y
  foreach other [lrange $spares [expr {$index + 1}] end] {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance <= $reach} {
      dict lappend neighbours $spare $other $distance
      dict lappend neighbours $other $spare $distance
    }
  }
}

# Shortest paths outward from the spares beside plain flops
set done [dict create]
while {1} {
  set nearest ""
  dict for {spare distance} $cost {
    if {![dict exists $done $spare] && ($nearest eq "" || $distance < $nearest_cost)} {
      set nearest $spare
      set nearest_cost $distance
    }
  }
  if {$nearest eq ""} {
    break
  }
  dict set done $nearest 1
  if {![dict exists $neighbours $nearest]} {
    continue
  }
  foreach {other hop} [dict get $neighbours $nearest] {
    set distance [expr {$nearest_cost + $hop}]
    if {![dict exists $done $other] && (![dict exists $cost $other] || $distance < [dict get $cost $other])} {
      dict set cost $other $distance
      dict set anchor $other [dict get $anchor $nearest]
    }
  }
}

# First guess from an equal cut of every clk flop by x
set spare_chain [dict create]
set rank 0
foreach entry [lsort -integer -index 0 [lmap inst [dict get $chains_by_clock clk] {list [lindex [$inst getLocation] 0] $inst}]] {
  set inst [lindex $entry 1]
  if {[regexp {^spare_\d+_sdfrbpq_1$} [$inst getName]]} {
    dict set spare_chain $inst [expr {$rank * $clk_chains / $total}]
  }
  incr rank
}
set strip_chain $spare_chain

# Plain flops are cut so that each chain, with its spares, meets its target.
# Moving a cut can move the anchors at the edge of a strip to the next chain,
# so the cut is repeated until the spares stay put.
for {set round 0} {1} {incr round} {
  set counts [lrepeat $clk_chains 0]
  dict for {spare chain} $spare_chain {
    lset counts $chain [expr {[lindex $counts $chain] + 1}]
  }
  set pieces {}
  set chain_of [dict create]
  set start 0
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set end [expr {$start + max(1, [lindex $targets $chain] - [lindex $counts $chain])}]
    if {$chain == $clk_chains - 1} {
      set end [llength $plain_by_x]
    } elseif {[lindex $plain_by_x [expr {$end - 1}]] in $held} {
      incr end
    }
    set piece [lrange $plain_by_x $start [expr {$end - 1}]]
    foreach inst $piece {
      dict set chain_of $inst $chain
    }
    lappend pieces $piece
    set start $end
  }
  if {$round == 8} {
    utl::warn FLW 936 "Spare flops still move between chains after $round cuts."
    break
  }

  set anchored [dict create]
  dict for {spare chain} $strip_chain {
    if {[dict exists $anchor $spare]} {
      set chain [dict get $chain_of [dict get $anchor $spare]]
    }
    dict set anchored $spare $chain
  }
  if {$anchored eq $spare_chain} {
    break
  }
  set spare_chain $anchored
}
set moved 0
dict for {spare chain} $spare_chain {
  lset pieces $chain [linsert [lindex $pieces $chain] end $spare]
  if {$chain != [dict get $strip_chain $spare]} {
    incr moved
  }
}
set unanchored [expr {[llength $spares] - [dict size $anchor]}]
utl::info FLW 934 "Spare flops: [llength $spares], $moved in the chain of a neighbouring strip, $unanchored out of reach of every plain flop."
lappend pieces [dict get $chains_by_clock axil_clk]

# ORDER IN EACH STRIP
# The strip is entered from the side that keeps the wires from scan_in and to
# scan_out shorter.
set chains {}
set chain 0
foreach piece $pieces {
  set members {}
  foreach inst $piece {
    if {$inst ni $held} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    lappend chains {}
    incr chain
    continue
  }
  set names [lmap inst $members {$inst getName}]
  set plain_members [lmap index [lsearch -all -not -regexp $names {^spare_\d+_sdfrbpq_1$}] {lindex $members $index}]
  if {![llength $plain_members]} {
    utl::error FLW 935 "Scan chain $chain has spare flops only."
  }
  set xs [lmap inst $plain_members {lindex [$inst getLocation] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set in_x [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] xMin]
  set out_x [[[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox] xMin]
  set start_west [expr {abs($in_x - $west) + abs($out_x - $east) <= abs($in_x - $east) + abs($out_x - $west)}]
  set order [strip_order $members $west $east $start_west]

  # The reorder by leaf keeps both ends of a chain, where a spare would have
  # no chain neighbour on one side to string to. The plain flop nearest to
  # the first place of the order starts the chain, and another one nearest
  # to the last place ends it.
  set first [nearest_flop $plain_members [lindex $order 0]]
  set place [lsearch -exact $order $first]
  set order [linsert [lreplace $order $place $place] 0 $first]
  set others [lsearch -all -inline -not -exact $plain_members $first]
  if {[llength $others]} {
    set last [nearest_flop $others [lindex $order end]]
    set place [lsearch -exact $order $last]
    set order [linsert [lreplace $order $place $place] end $last]
  }
  lappend chains [with_first_stages $order]
  incr chain
}

# Port nets lose their constant drivers, and cells left driving nothing go too
proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        return
      }
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads [llength [$input getBTerms]]
      foreach load [$input getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        drop_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set chain 0
foreach order $chains {
  if {[llength $order] == 0} {
    utl::error FLW 941 "Scan chain $chain is empty."
  }
  # The stock port buffering runs before the chains exist, so each scan input
  # gets its buffer here, at the pin.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm X] connect $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  drop_driver $out_net
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  utl::info FLW 942 "Scan chain $chain: [llength $order] flops, [lindex [dict keys $chains_by_clock] [expr {$chain < $clk_chains ? 0 : 1}]]."
  incr chain
}
global_connect
