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
# edge, where its ports are.
proc strip_order {insts start_west} {
  upvar 1 dbu dbu
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($east - $west) / (80.0 * $dbu)))}]
  set width [expr {($east - $west + 1) / double($columns)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $west) / $width)}]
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

# STRIPS
# Each clk chain takes a strip of the die, west to east in chain order, with
# an equal share of the flops. A first stage stays in the strip of its
# second stage.
set clk_chains $::env(SCAN_CHAINS_CLK)
set keyed [lmap inst [dict get $chains_by_clock clk] {list [lindex [$inst getLocation] 0] $inst}]
set clk_by_x [with_first_stages [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]]
set pieces {}
set length [expr {int(ceil([llength $clk_by_x] / double($clk_chains)))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set piece [lrange $clk_by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[lindex $piece end] in $held} {
    lappend piece [lindex $clk_by_x [expr {($chain + 1) * $length}]]
    set clk_by_x [lreplace $clk_by_x [expr {($chain + 1) * $length}] [expr {($chain + 1) * $length}]]
  }
  lappend pieces $piece
}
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
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set in_x [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] xMin]
  set out_x [[[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox] xMin]
  set start_west [expr {abs($in_x - $west) + abs($out_x - $east) <= abs($in_x - $east) + abs($out_x - $west)}]
  lappend chains [with_first_stages [strip_order $members $start_west]]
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
