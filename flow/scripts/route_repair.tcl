# REPAIR ON GLOBAL ROUTES
# Nets between the two map channels run round the bank macros, so global-route
# parasitics show long wires that placement did not. They are buffered and
# timing is repaired here, on the routed guides, before decap fills the gaps.
# The global routes are open for changes before the first arrival query,
# since global-route parasitics without them crash the timer, and the
# placer's grid is set up, since insert_buffer divides by zero without it.
# One incremental session takes every change of this step: on this layout
# a second one stopped in repair_timing -hold with GRT-0183.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
detailed_placement

# TAPS ON ROUTED DELAYS
# The tree stage balanced the taps on placement parasitics. Here the
# distribution has its global routes, so the taps are balanced again on
# them, closer than at the tree stage, and the axil_clk string follows.
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
write_tap_arrivals $::env(REPORTS_DIR)/clock_taps_grt.txt
set ::clock_delay_index 0
foreach prefix {clock_core clock_axil} {
  for {set round 1} {$round <= 2} {incr round} {
    lassign [rebalance_clock_taps [tap_stages $prefix] $::env(CLOCK_ROUTED_BALANCE_WINDOW) \
      $::env(CLOCK_DELAY_CELL) $::env(CLOCK_DELAY_UNIT) clock_delay_routed] target removed added
    estimate_parasitics -global_routing
    set means [tap_means [tap_stages $prefix]]
    utl::info FLW 995 [format "%s rebalance round %d: target %.3f ns, %d delay buffers out, %d in, tap means %.3f to %.3f ns at slow." \
      $prefix $round $target $removed $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}

set ::axil_delay_index [last_axil_delay_index]
for {set round 1} {$round <= 8 && abs([axil_gap]) > 0.08} {incr round} {
  if {[axil_gap] > 0.08} {
    add_axil_delay 1 -global_routing
  } elseif {[remove_axil_delay]} {
    estimate_parasitics -global_routing
  } else {
    break
  }
}
if {abs([axil_gap]) > 0.08} {
  utl::warn FLW 998 [format "axil_clk mean is %.3f ns from clk's at slow on global routes." [expr {-[axil_gap]}]]
}
utl::info FLW 996 [format "axil_clk mean %.3f ns, clk mean %.3f ns at slow on global routes." \
  [mean_clock_arrival axil_clk slow] [mean_clock_arrival clk slow]]
write_tap_arrivals $::env(REPORTS_DIR)/clock_taps_grt_balanced.txt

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
source [file join [file dirname [info script]] macro_diodes.tcl]
ensure_macro_diodes [ord::get_db_block] macro_diode_grt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing route_repair

source [file join [file dirname [info script]] decap.tcl]
