# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# OUTLINE
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set tm1 [$tech findLayer TopMetal1]

# The keep-out is the TopMetal1 obstruction at the southeast die corner. Without
# one the 300 um square from the specification is assumed.
set keepout_x [expr {$die_width - 300.0}]
set keepout_y 300.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $tm1} continue
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout_x [expr {[$box xMin] / double($dbu)}]
    set keepout_y [expr {[$box yMax] / double($dbu)}]
  }
}

# SIZES (um)
set strap_width 4.0
set strap_pitch 50.0
set edge 1.0                ;# collector to die edge
set clear 3.0               ;# TopMetal1 between nets
set landing 8.0             ;# TopVia1 field at each bridge end
set max_bridge 60.0
set north_width 12.0
set south_width 20.0
set bar_width 12.0
set link_width 20.0
set collector_gap 6.0
set keepout_gap 3.0
set tap_width 20.0
set tap_gap 10.0

# Collector shapes: net, and box x0 y0 x1 y1 in um. The outer shape of each row
# belongs to the net whose straps bridge under the inner one.
set north_outer [list VDD $edge [expr {$die_height - $edge - $north_width}] \
  [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
set north_inner [list VSS $edge [expr {$die_height - $edge - 2 * $north_width - $collector_gap}] \
  [expr {$die_width - $edge}] [expr {$die_height - $edge - $north_width - $collector_gap}]]

set outer_link_x1 [expr {$keepout_x - $keepout_gap}]
set outer_link_x0 [expr {$outer_link_x1 - $link_width}]
set inner_link_x1 [expr {$outer_link_x0 - $collector_gap}]
set inner_link_x0 [expr {$inner_link_x1 - $link_width}]
set outer_bar_y0 [expr {$keepout_y + $keepout_gap}]
set outer_bar_y1 [expr {$outer_bar_y0 + $bar_width}]
set inner_bar_y0 [expr {$outer_bar_y1 + $collector_gap}]
set inner_bar_y1 [expr {$inner_bar_y0 + $bar_width}]
set south_outer_y1 [expr {$edge + $south_width}]
set south_inner_y0 [expr {$south_outer_y1 + $collector_gap}]
set south_inner_y1 [expr {$south_inner_y0 + $south_width}]

set south_outer [list VSS $edge $edge $outer_link_x1 $south_outer_y1]
set south_inner [list VDD $edge $south_inner_y0 $inner_link_x1 $south_inner_y1]
set outer_link [list VSS $outer_link_x0 $edge $outer_link_x1 $outer_bar_y1]
set inner_link [list VDD $inner_link_x0 $south_inner_y0 $inner_link_x1 $inner_bar_y1]
set outer_bar [list VSS $outer_link_x0 $outer_bar_y0 [expr {$die_width - $edge}] $outer_bar_y1]
set inner_bar [list VDD $inner_link_x0 $inner_bar_y0 [expr {$die_width - $edge}] $inner_bar_y1]
set collectors [list $north_outer $north_inner $south_outer $south_inner \
  $outer_link $inner_link $outer_bar $inner_bar]

# Metal5 straps lie on row centres, ten rows apart, so that no via stack from
# Metal1 to TopMetal1 meets them. Ten rows keep a VDD strap over every 38.8 um
# VDD! band of the macros. The pdngen offset counts to the strap centre, from
# the core edge, where the first row starts.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set m5_width 1.2
set m5_pitch [expr {10 * $row_height}]
set m5_offset [expr {$row_height / 2.0}]
set m5_spacing [expr {5 * $row_height - $m5_width}]

# pdngen keeps its via stacks out of instance halos, and the rows beside a
# macro start right at the halo edge, so the first rail there would get no
# stack at all. The halos are lifted while the grid is built and put back.
set halos {}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend halos $inst [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]
    odb::dbBox_destroy $halo
  }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -spacing $m5_spacing -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Only vias: the core Metal5 straps cross the macros' Metal4 supply stripes.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend sram_masters $master
  }
}
set sram_masters [lsort -unique $sram_masters]
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
}

pdngen -dont_add_pins

foreach {inst left bottom right top} $halos {
  odb::dbBox_create $inst $left $bottom $right $top
}

# HELPERS
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# True when TopMetal1 of the net covers the box and no other net's TopMetal1 is near it.
proc landed {name clearance x0 y0 x1 y1} {
  set tm1 [[ord::get_db_tech] findLayer TopMetal1]
  set covered 0
  foreach net {VDD VSS} {
    set margin [expr {$net eq $name ? 0 : $clearance}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
        if {$net ne $name} {
          if {[overlaps $box [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]} {
            return 0
          }
        } elseif {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set covered 1
        }
      }
    }
  }
  return $covered
}

proc rows_under {x0 y0 x1 y1} {
  foreach row [[ord::get_db_block] getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      return 1
    }
  }
  return 0
}

proc net_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  return [odb::dbSWire_create $net ROUTED]
}

# A via array of the cut between two layers, filling the box x0 y0 x1 y1 (dbu).
proc via_array {swire bottom cut top cut_size cut_space bottom_enclosure top_enclosure x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set size [um $cut_size]
  set space [um $cut_space]
  set enclosure [um [expr {max($bottom_enclosure, $top_enclosure)}]]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($size + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($size + $space)}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set name "${cut}_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure [um $bottom_enclosure]
    $params setYBottomEnclosure [um $bottom_enclosure]
    $params setXTopEnclosure [um $top_enclosure]
    $params setYTopEnclosure [um $top_enclosure]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# COLLECTORS AND BRIDGES
# Each collector shape is drawn on TopMetal1. The other net's straps are cut
# clear of it. A strap that goes on beyond the shape is carried under it on a
# Metal5 bridge with a TopVia1 field at each end. A strap that ends at a shape
# over rows still runs under it on Metal5, so that the rails there keep their
# via stacks to their own net. Metal5 straps of the shape's own net that meet a
# bridge are cut back.
set c [um $clear]
set bridges {}
foreach shape $collectors {
  lassign $shape name x0 y0 x1 y1
  set x0 [um $x0]
  set y0 [um $y0]
  set x1 [um $x1]
  set y1 [um $y1]
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  odb::dbSBox_create [net_wire $name] $tm1 $x0 $y0 $x1 $y1 STRIPE

  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]]} continue
      if {[$box isVia]} {
        if {[lindex [via_layers $box] 1] eq "TopMetal1"} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $tm1} continue
      set sx0 [$box xMin]
      set sx1 [$box xMax]
      set by0 [$box yMin]
      set by1 [$box yMax]
      set cut0 [expr {$y0 - $c}]
      set cut1 [expr {$y1 + $c}]
      odb::dbSBox_destroy $box
      set below [expr {$cut0 - $by0 >= [um $landing]}]
      set above [expr {$by1 - $cut1 >= [um $landing]}]
      if {$below} {
        odb::dbSBox_create $swire $tm1 $sx0 $by0 $sx1 $cut0 STRIPE
      }
      if {$above} {
        odb::dbSBox_create $swire $tm1 $sx0 $cut1 $sx1 $by1 STRIPE
      }
      if {$cut1 - $cut0 > [um $max_bridge]} continue
      if {$below && $above} {
        lappend bridges [list $other $sx0 [expr {$cut0 - [um $landing]}] $sx1 [expr {$cut1 + [um $landing]}] 1 1]
      } elseif {$above && [rows_under $sx0 $cut0 $sx1 $cut1]} {
        lappend bridges [list $other $sx0 $cut0 $sx1 [expr {$cut1 + [um $landing]}] 0 1]
      } elseif {$below && [rows_under $sx0 $cut0 $sx1 $cut1]} {
        lappend bridges [list $other $sx0 [expr {$cut0 - [um $landing]}] $sx1 $cut1 1 0]
      }
    }
  }
}

# The bridges are drawn after every collector, so that no later cut removes a landing.
set m5 [$tech findLayer Metal5]
set m5_clear [um 1.0]
foreach bridge $bridges {
  lassign $bridge name x0 y0 x1 y1 land_low land_high
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set fields {}
  if {$land_low} {
    lappend fields $y0 [expr {$y0 + [um $landing]}]
  }
  if {$land_high} {
    lappend fields [expr {$y1 - [um $landing]}] $y1
  }
  set ok 1
  foreach {ly0 ly1} $fields {
    set ok [expr {$ok && [landed $name $c $x0 $ly0 $x1 $ly1]}]
  }
  if {!$ok} continue
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box [expr {$x0 - $m5_clear}] $y0 [expr {$x1 + $m5_clear}] $y1]} continue
      if {[$box isVia]} {
        if {"Metal5" in [via_layers $box]} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $m5} continue
      set bx0 [$box xMin]
      set bx1 [$box xMax]
      set by0 [$box yMin]
      set by1 [$box yMax]
      odb::dbSBox_destroy $box
      if {$bx0 < $x0 - $m5_clear} {
        odb::dbSBox_create $swire $m5 $bx0 $by0 [expr {$x0 - $m5_clear}] $by1 STRIPE
      }
      if {$bx1 > $x1 + $m5_clear} {
        odb::dbSBox_create $swire $m5 [expr {$x1 + $m5_clear}] $by0 $bx1 $by1 STRIPE
      }
    }
  }
  set swire [net_wire $name]
  odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE

  # A landing field takes the place of the grid's own TopVia1 cuts under it,
  # which would otherwise stand closer than the cut spacing.
  foreach {ly0 ly1} $fields {
    foreach old_wire [[$block findNet $name] getSWires] {
      foreach box [$old_wire getWires] {
        if {[$box isVia] && [lindex [via_layers $box] 1] eq "TopMetal1" &&
            [overlaps $box [expr {$x0 - $m5_clear}] [expr {$ly0 - $m5_clear}] [expr {$x1 + $m5_clear}] [expr {$ly1 + $m5_clear}]]} {
          odb::dbSBox_destroy $box
        }
      }
    }
    via_array $swire Metal5 TopVia1 TopMetal1 0.42 0.42 0.1 0.42 $x0 $ly0 $x1 $ly1
  }
}

# TAPS
# Five taps a net on TopMetal2, VDD west of VSS at each site. Each tap runs from
# the die edge across both collectors and is tied by TopVia2 to its own net's.
set tm2 [$tech findLayer TopMetal2]
# Sites are rounded to whole microns, so that the taps and their TopVia2 cuts
# stay on the manufacturing grid.
set north_sites [list [expr {round($die_width / 6.0)}] [expr {round($die_width / 2.0)}] \
  [expr {round(5.0 * $die_width / 6.0)}]]
set south_sites [list [expr {round($die_width / 5.0)}] [expr {round(3.0 * $die_width / 5.0)}]]
set north_span [list [lindex $north_inner 2] $die_height]
set south_span [list 0.0 [lindex $south_inner 4]]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
}

foreach {sites span row_shapes} [list $north_sites $north_span [list $north_outer $north_inner] \
                                   $south_sites $south_span [list $south_outer $south_inner]] {
  foreach site $sites {
    foreach name {VDD VSS} side {-1 1} {
      set tx0 [um [expr {$site + $side * $tap_gap / 2.0 - ($side < 0 ? $tap_width : 0)}]]
      set tx1 [expr {$tx0 + [um $tap_width]}]
      set ty0 [um [lindex $span 0]]
      set ty1 [um [lindex $span 1]]
      set swire [net_wire $name]
      odb::dbSBox_create $swire $tm2 $tx0 $ty0 $tx1 $ty1 STRIPE
      set bpin [odb::dbBPin_create [$block findBTerm $name]]
      odb::dbBox_create $bpin $tm2 $tx0 $ty0 $tx1 $ty1
      $bpin setPlacementStatus FIRM
      foreach shape $row_shapes {
        lassign $shape owner x0 y0 x1 y1
        if {$owner ne $name} continue
        via_array $swire TopMetal1 TopVia2 TopMetal2 0.9 1.06 0.5 0.5 $tx0 [um $y0] $tx1 [um $y1]
      }
    }
  }
}

# The flow calls pdngen once more after this script. Only an empty existing grid
# is left defined, so that call leaves the shapes above as they are.
pdngen -reset
define_pdn_grid -name existing -existing
