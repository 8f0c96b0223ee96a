# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cell_lib sram_corner

read_liberty $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_$sram_corner.lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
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
