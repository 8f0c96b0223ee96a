# Liberty of one corner, standard cells and SRAMs
proc read_corner_libs {corner} {
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set names [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  lassign [dict get $names $corner] cell_lib sram_corner
  read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_libs/${macro}_$sram_corner.lib
  }
}

# A routed database in one corner, with its parasitics and the built tree,
# read in sign-off's order: the SDC files (a list) after the parasitics, so
# that at_mean_arrival picks its reference register on them as sign-off does
# at this corner, and the parasitics once more after the SDC, since the timer
# keeps each net's reduced model from the first arrival that the SDC asks
# for and a later set_load does not reach it.
proc read_corner_view {corner database spef sdc_files} {
  read_corner_libs $corner
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
}
