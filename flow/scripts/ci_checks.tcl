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
if {$::env(CI_MODE) eq "flow"} {
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      fail "grid of $net_name: $message"
    }
  }
}
puts "supply pins off their nets: $unconnected"

# CONSTRAINTS
# The log check reads the lines between the markers: any warning while the
# SDC is read, or any line from check_setup, fails the run.
set mode $::env(CI_MODE)
if {$mode eq "flow"} {
  unset -nocomplain ::env(MODE)
} else {
  set ::env(MODE) $mode
}
puts "BEGIN SDC $mode"
foreach sdc $::env(CI_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    fail "$mode: $sdc does not read: $message"
  }
}
puts "END SDC $mode"
puts "BEGIN SETUP $mode"
check_setup -verbose
puts "END SETUP $mode"

if {$failures > 0} {
  puts "CI CHECKS FAIL: $failures"
  exit 1
}
puts "CI CHECKS RAN $mode"
