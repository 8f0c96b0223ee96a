# SPARE GROUPS

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]

set gate_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_inv_1 sg13g2_buf_1}
set flop_master sg13g2_sdfrbpq_1
set tie_master sg13g2_tielo
set tie_fanout 8

# Row samples, 10 um apart along every fourth row
set step [expr {10 * $dbu}]
set samples {}
set levels {}
foreach row [$block getRows] {
  lappend levels [[$row getBBox] yMin]
}
set levels [lsort -integer -unique $levels]
foreach row [$block getRows] {
  if {[lsearch -sorted -integer $levels [[$row getBBox] yMin]] % 4 != 0} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend samples [list $x $y [$box xMin] [$box xMax]]
  }
}

# The sampling leaves up to half a sample diagonal between a row point and
# its nearest sample, so coverage is checked against a smaller radius.
set reach [expr {$radius - 10 * $dbu}]
set bucket [expr {int($reach)}]
set depth $::env(SPARE_DEPTH)
array unset ::spare_bucket
array unset ::spare_near
set index 0
foreach sample $samples {
  lassign $sample x y
  lappend ::spare_bucket([expr {$x / $bucket}],[expr {$y / $bucket}]) $index
  set need($index) $depth
  incr index
}

proc near_samples {index} {
  upvar 1 bucket bucket reach reach samples samples
  if {[info exists ::spare_near($index)]} {
    return $::spare_near($index)
  }
  lassign [lindex $samples $index] x y
  set near {}
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![info exists ::spare_bucket($key)]} {
        continue
      }
      foreach other $::spare_bucket($key) {
        lassign [lindex $samples $other] sx sy
        if {hypot($sx - $x, $sy - $y) <= $reach} {
          lappend near $other
        }
      }
    }
  }
  set ::spare_near($index) $near
  return $near
}

# Each group is a short run of cells centred on its point and kept inside
# its row segment.
set group_width 0
foreach master_name [concat $gate_masters [list $flop_master $tie_master $tie_master $tie_master]] {
  incr group_width [[$db findMaster $master_name] getWidth]
}

# Greedy cover from the southwest, until every sample has SPARE_DEPTH groups
# within reach. A sample short of groups gets one at the sample within reach
# that serves most of the samples still short. No two groups may overlap on
# a row, so a second group lands beside the first and not on it.
set groups {}
set keyed {}
set index 0
foreach sample $samples {
  lappend keyed [list [expr {[lindex $sample 1] / $bucket}] [lindex $sample 0] $index]
  incr index
}
array unset taken
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set here [lindex $entry 2]
  while {$need($here) > 0} {
    set best {}
    set best_gain 0
    foreach candidate [near_samples $here] {
      lassign [lindex $samples $candidate] cx cy
      set blocked 0
      foreach other [array names taken "*,$cy"] {
        if {abs([lindex [split $other ,] 0] - $cx) < $group_width} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set gain 0
      foreach index [near_samples $candidate] {
        if {$need($index) > 0} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $candidate
        set best_gain $gain
      }
    }
    if {$best eq {}} {
      lassign [lindex $samples $here] x y
      utl::warn FLW 933 "No room for another spare group within reach of ([expr {$x / $dbu}], [expr {$y / $dbu}])."
      break
    }
    foreach index [near_samples $best] {
      if {$need($index) > 0} {
        incr need($index) -1
      }
    }
    set group [lindex $samples $best]
    set taken([lindex $group 0],[lindex $group 1]) 1
    lappend groups $group
  }
}
utl::info FLW 930 "Spare groups for [llength $samples] row samples, $depth within reach of each: [llength $groups]."

# Nets the spare flops share with the core
set clock_net [[$block findBTerm clk] getNet]
set reset_net [$block findNet core_rst_n]
if {$reset_net eq "NULL"} {
  foreach net [$block getNets] {
    if {[string match *core_rst_n [$net getName]]} {
      set reset_net $net
      break
    }
  }
}
if {$reset_net eq "NULL"} {
  utl::error FLW 931 "No core_rst_n net for the spare flops."
}
set scan_enable [$block findNet scan_en]

proc new_inst {name master_name x y} {
  upvar 1 block block db db
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Group cells and their ties
set index 0
set ::spare_flops {}
foreach group $groups {
  lassign $group x y row_x0 row_x1
  set prefix "spare_${index}"
  set x_next [expr {max($row_x0, min($x - $group_width / 2, $row_x1 - $group_width))}]
  set ties {}
  set tie_loads 0
  set tie_net NULL
  set inputs {}
  foreach master_name [concat $gate_masters [list $flop_master]] {
    set suffix [string map {sg13g2_ {}} $master_name]
    set inst [new_inst "${prefix}_$suffix" $master_name $x_next $y]
    set x_next [expr {$x_next + [[$inst getMaster] getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { $iterm connect $reset_net }
        SCE { $iterm connect $scan_enable }
        SCD { }
        default { lappend inputs $iterm }
      }
    }
    if {$master_name eq $flop_master} {
      lappend ::spare_flops $inst
    }
  }

  # Ties, eight inputs each
  set tie_count 0
  foreach iterm $inputs {
    if {$tie_loads % $tie_fanout == 0} {
      set tie [new_inst "${prefix}_tie_$tie_count" $tie_master $x_next $y]
      set x_next [expr {$x_next + [[$tie getMaster] getWidth]}]
      set tie_net [odb::dbNet_create $block "${prefix}_low_$tie_count"]
      [$tie findITerm L_LO] connect $tie_net
      incr tie_count
    }
    $iterm connect $tie_net
    incr tie_loads
  }
  incr index
}
global_connect

# Gates and ties keep their tied inputs through repair. The flop stays free,
# because a dont_touch flop stops the tree builder.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getMaster] ne [$db findMaster $flop_master]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set spare_area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
utl::info FLW 932 "Spare groups placed: $index, [format %.0f $spare_area] um2 of cells."
