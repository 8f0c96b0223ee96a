# DECAP
# Decap goes into the row gaps before detailed routing, spread evenly over
# every row outside the channels between facing macro pin edges.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]
set large_width [$large getWidth]
set small_width [$small getWidth]

# Channels
# A channel lies between a macro with its signal pins down and the nearest
# macro below it, if that one has its pins up.
proc pin_side {inst} {
  set box [$inst getBBox]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set total [expr {$total + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  return [expr {$total / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "bottom" : "top"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach upper $macros {
  if {[pin_side $upper] ne "bottom"} {
    continue
  }
  set top [$upper getBBox]
  set nearest ""
  foreach lower $macros {
    set bottom [$lower getBBox]
    if {$lower eq $upper || [$bottom yMax] > [$top yMin]} {
      continue
    }
    if {min([$top xMax], [$bottom xMax]) <= max([$top xMin], [$bottom xMin])} {
      continue
    }
    if {$nearest eq "" || [$bottom yMax] > [[$nearest getBBox] yMax]} {
      set nearest $lower
    }
  }
  if {$nearest ne "" && [pin_side $nearest] eq "top"} {
    set bottom [$nearest getBBox]
    lappend channels [list [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] \
      [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]]
  }
}

# Occupied spans by row height
set taken [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans outside the channels
set free {}
set row_area 0.0
set free_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  set cuts {}
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend cuts [list $x0 $x1]
    }
  }
  if {[dict exists $taken [$box yMin]]} {
    lappend cuts {*}[dict get $taken [$box yMin]]
  }
  set site_width [[$row getSite] getWidth]
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $cuts] {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $x} {
      lappend free [list $row $x $x0]
      incr free_length [expr {$x0 - $x}]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    lappend free [list $row $x [$box xMax]]
    incr free_length [expr {[$box xMax] - $x}]
  }
}

# Placement
# Each gap takes the same share of its length, carried over between gaps, so
# the decap follows the free space. A second pass makes up what small gaps
# could not take.
set height [$large getHeight]
set target [expr {$::env(DECAP_SHARE) / 100.0 * $row_area / $height}]
set placed 0
set placed_length 0
for {set pass 1} {$pass <= 3 && $placed_length < $target} {incr pass} {
  set share [expr {min(1.0, ($target - $placed_length) / $free_length)}]
  set owed 0.0
  set rest {}
  set free_length 0
  foreach gap $free {
    lassign $gap row x0 x1
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set owed [expr {$owed + $share * ($x1 - $x0)}]
    foreach master [list $large $small] {
      set width [$master getWidth]
      while {$owed >= $width && $x + $width <= $x1} {
        set inst [odb::dbInst_create $block $master "DECAP_[incr placed]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set owed [expr {$owed - $width}]
        incr placed_length $width
      }
    }
    set owed [expr {min($owed, 4.0 * $large_width)}]
    if {$x1 - $x >= $small_width} {
      lappend rest [list $row $x $x1]
      incr free_length [expr {$x1 - $x}]
    }
  }
  set free $rest
}
global_connect
utl::info FLW 980 "Decap: $placed cells, [format %.2f [expr {100.0 * $placed_length * $height / $row_area}]]% of\
  [format %.3f [expr {$row_area / $dbu / $dbu / 1e6}]] mm^2 of rows, [llength $channels] channels kept clear."
