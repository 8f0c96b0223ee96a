# CONSTRAINTS OF ONE MODE
# The project's SDC picks its mode from MODE and holds the test pins by case
# analysis, so each mode is read once and written out as plain SDC.
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs typ
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(VIEW_DIR)/westerly_trs_$::env(MODE).sdc
