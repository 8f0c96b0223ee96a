# CI CHECKS
# Supply connections and the constraints of one mode on the database of
# global placement. A check that cannot run counts as a failure.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {[catch {read_db $::env(CI_DATABASE)} message]} {
  fail "cannot read $::env(CI_DATABASE): $message"
  exit 1
}
set block [ord::get_db_block]

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# The grid itself must be whole. Cells are not legal yet, so their rails are
# judged later, and each macro must have grid vias landing on its Metal4 pins.
if {$::env(CI_MODE) eq "flow"} {
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
      fail "grid of $net_name: $message"
    }
  }
  set landings [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal4"} {
          continue
        }
        dict lappend landings $net_name [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set count 0
      foreach point [dict get $landings $net_name] {
        lassign $point x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr count
        }
      }
      if {$count == 0} {
        fail "macro [$inst getName] has no $net_name via on its Metal4 pins"
      }
    }
  }
}
puts "supply pins off their nets: $unconnected"

# CONSTRAINTS
# The log check reads the lines between the markers: any warning while the
# SDC is read, or any line from check_setup, fails the run.
set ci_mode $::env(CI_MODE)
if {$ci_mode eq "flow"} {
  unset -nocomplain ::env(MODE)
} else {
  set ::env(MODE) $ci_mode
}
puts "BEGIN SDC $ci_mode"
foreach sdc $::env(CI_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    fail "$ci_mode: $sdc does not read: $message"
  }
}
puts "END SDC $ci_mode"
puts "BEGIN SETUP $ci_mode"
check_setup -verbose
puts "END SETUP $ci_mode"

if {$failures > 0} {
  puts "CI CHECKS FAIL: $failures"
  exit 1
}
puts "CI CHECKS RAN $ci_mode"
