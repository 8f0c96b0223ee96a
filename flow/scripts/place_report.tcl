# PLACED TIMING
# Slow corner, OCV and uncertainty from the SDC, clocks ideal.
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
set summary [open $report_file w]
foreach clock {clk axil_clk} {
  set ends [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if {[llength $ends] == 0} {
    puts $summary "$clock: no paths"
    continue
  }
  puts $summary "$clock: worst setup slack [format %.3f [get_property [lindex $ends 0] slack]] ns"
}
puts $summary "tns [format %.3f [sta::total_negative_slack_corner_cmd [sta::find_corner slow] max]] ns"
close $summary
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout} -digits 3 >> $report_file
report_checks -path_delay max -corner slow -path_group axil_clk -group_path_count 5 \
  -digits 3 >> $report_file
utl::info FLW 950 "Placed timing in $report_file."
