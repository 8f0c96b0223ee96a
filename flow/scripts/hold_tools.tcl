# HOLD AT MACRO PINS
# The SRAM data and address pins need up to 0.4 ns of hold at the fast corner.
# repair_timing -hold puts that delay on the driving net, which the forwarding
# adders share, so setup paths carry it too. Delay cells go on each short macro
# pin's own branch first, one round at a time, before the general hold repair.
# A pin without setup_room ns of setup slack at slow is left to that repair.
proc pad_macro_hold {prefix margin setup_room delay_cell rounds parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set slack [get_property $pin slack_min]
      set room [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $margin && $room > $setup_room} {
        lappend short $pin
      }
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      set net [[$iterm getNet] getName]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr added
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net
    }
    estimate_parasitics $parasitics
  }
  return $added
}
