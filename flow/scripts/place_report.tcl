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
puts $summary "worst hold slack, ideal clocks, fast corner [format %.3f [worst_slack -corner fast -min]] ns"
close $summary
foreach {group count} {clk 40 axil_clk 10 asynchronous 5} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count $count \
    -endpoint_path_count 1 -fields {fanout} -digits 3 >> $report_file
}
utl::info FLW 950 "Placed timing in $report_file."

# FUNCTIONAL VIEW
# The flow leaves scan_en and test_mode free, so shift paths get repair, and
# they lead the report at the core period. Held at 0 as in func mode, the
# report shows the functional paths.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set summary [open $report_file a]
puts $summary "\nFUNCTIONAL PATHS (scan_en and test_mode at 0)"
foreach clock {clk axil_clk} {
  set ends [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  if {[llength $ends] > 0} {
    puts $summary "$clock: worst setup slack [format %.3f [get_property [lindex $ends 0] slack]] ns"
  }
}
puts $summary "total negative setup slack [format %.3f [total_negative_slack -corner slow -max]] ns"
close $summary
foreach {group count} {clk 60 axil_clk 10} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count $count \
    -endpoint_path_count 1 -fields {fanout} -digits 3 >> $report_file
}
unset_case_analysis $test_ports
