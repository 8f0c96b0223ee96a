# REPAIR ON GLOBAL ROUTES
# Nets between the two map channels run round the bank macros, so global-route
# parasitics show long wires that placement did not. They are buffered and
# timing is repaired here, on the routed guides, before decap fills the gaps.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
# Buffer removal is skipped: it takes out the hold delay cells that the tree
# stage put on endpoint branches, and on this layout its incremental route
# stopped on a negative edge usage (GRT-0228).
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
unset_case_analysis $test_ports
source [file join [file dirname [info script]] hold_tools.tcl]
set padded [pad_hold route_hold [hold_endpoints 0] 0.03 $::env(HOLD_SETUP_ROOM) $::env(HOLD_CELL) 2 -global_routing]
utl::info FLW 968 "$padded delay cells on endpoint branches."
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing route_repair

source [file join [file dirname [info script]] decap.tcl]
