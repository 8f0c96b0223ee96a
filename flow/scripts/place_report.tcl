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
puts $summary "worst setup slack [format %.3f [worst_slack -corner slow -max]] ns"
puts $summary "total negative setup slack [format %.3f [total_negative_slack -corner slow -max]] ns"
close $summary
foreach {group count} {clk 40 axil_clk 10 asynchronous 5} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count $count \
    -endpoint_path_count 1 -fields {fanout} -digits 3 >> $report_file
}
utl::info FLW 950 "Placed timing in $report_file."
