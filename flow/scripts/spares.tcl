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
set row_index 0
foreach row [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}] [$block getRows]] {
  if {[incr row_index] % 4 != 1} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend samples [list $x $y]
  }
}

# The sampling leaves up to half a sample diagonal between a row point and
# its nearest sample, so coverage is checked against a smaller radius.
set reach [expr {$radius - 9 * $dbu}]
set bucket [expr {int($reach)}]

proc bucket_key {x y} {
  upvar 1 bucket bucket
  return "[expr {$x / $bucket}],[expr {$y / $bucket}]"
}

proc covered {x y} {
  upvar 1 bucket bucket reach reach
  upvar #0 spare_buckets buckets
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![info exists buckets($key)]} {
        continue
      }
      foreach point $buckets($key) {
        lassign $point gx gy
        if {hypot($x - $gx, $y - $gy) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# Seed a hexagonal lattice whose covering radius is the reach, pull each
# point to the nearest row sample, then add a group at every sample left out.
array unset ::spare_buckets
set sample_buckets [dict create]
foreach sample $samples {
  dict lappend sample_buckets [bucket_key {*}$sample] $sample
}
set spacing [expr {$reach * sqrt(3.0)}]
set lattice_rows [expr {$spacing * sqrt(3.0) / 2}]
set die [$block getDieArea]
set groups {}
set lattice_index 0
for {set y [expr {[$die yMin] + $lattice_rows / 2}]} {$y < [$die yMax]} {set y [expr {$y + $lattice_rows}]} {
  set shift [expr {($lattice_index % 2) * $spacing / 2}]
  for {set x [expr {[$die xMin] + $shift + $spacing / 4}]} {$x < [$die xMax]} {set x [expr {$x + $spacing}]} {
    set best {}
    set best_distance [expr {$reach / 2}]
    set bx [expr {int($x) / $bucket}]
    set by [expr {int($y) / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $sample_buckets $key]} {
          continue
        }
        foreach sample [dict get $sample_buckets $key] {
          set distance [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
          if {$distance < $best_distance} {
            set best $sample
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne {}} {
      lappend groups $best
      lappend ::spare_buckets([bucket_key {*}$best]) $best
    }
  }
  incr lattice_index
}
set lattice_groups [llength $groups]
foreach sample $samples {
  if {![covered {*}$sample]} {
    lappend groups $sample
    lappend ::spare_buckets([bucket_key {*}$sample]) $sample
  }
}
utl::info FLW 930 "Spare groups: $lattice_groups on the lattice, [expr {[llength $groups] - $lattice_groups}] added for coverage."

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

set index 0
set ::spare_flops {}
foreach group $groups {
  lassign $group x y
  set prefix "spare_${index}"
  set x_next $x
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
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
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
    } else {
      set_dont_touch [get_cells [$inst getName]]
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
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
utl::info FLW 932 "Spare groups placed: $index."
