# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses.
set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_view $corner $::env(VIEW_DATABASE) $::env(VIEW_SPEF) $::env(VIEW_SDC)
write_timing_model -library_name westerly_trs_$corner $::env(VIEW_DIR)/westerly_trs_$corner.lib

# ABSTRACT
# Every occupied layer is one obstruction over the block, so the keep-out is
# closed from Metal1 to TopMetal1 as well. The TopMetal2 obstruction is taken
# out again, since that layer belongs to chip power apart from the ten taps.
if {$corner eq "typ"} {
  set lef_file $::env(VIEW_DIR)/westerly_trs.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal2"}]
    }
    if {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
      set skip 0
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
