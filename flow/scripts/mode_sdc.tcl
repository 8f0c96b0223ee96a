# CONSTRAINTS OF ONE MODE AT ONE CORNER
# The project's SDC picks its mode from MODE and holds the test pins by case
# analysis, so each mode is read once and written out as plain SDC. It counts
# the port budgets from the register nearest the mean clock arrival, which
# sign-off picks in one session a mode and corner on its own extraction. So
# each file is written from the corner's Liberty and sign-off's SPEF of that
# corner, read before the SDC, and names the register that sign-off timed.
source [file join [file dirname [info script]] corner_libs.tcl]
set corner $::env(VIEW_CORNER)
read_corner_view $corner $::env(VIEW_DATABASE) $::env(VIEW_SPEF) $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_DIR)/westerly_trs_$::env(MODE)_$corner.sdc
