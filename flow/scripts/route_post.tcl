# DISTRIBUTION DETOURS
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_detours.tcl]
check_clock_detours [ord::get_db_block] $::env(CLOCK_DETOUR_LIMIT) $::env(REPORTS_DIR)/clock_detours.txt

# ANTENNAS
# Diodes are placed with a 30% margin on the ratio, because the wires that the
# detailed router lays run longer than the guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# CONGESTION AND TIMING
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing grt
