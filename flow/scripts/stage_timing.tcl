# One line of slack figures a stage, at both corners, into the stage's report
# and the log. The flow leaves test_mode and scan_en free, so the functional
# figures hold them at 0 as the func mode does.
proc stage_timing {stage} {
  set test_ports [get_ports {scan_en test_mode}]
  set lines {}
  foreach view {flow func} {
    if {$view eq "func"} {
      set_case_analysis 0 $test_ports
    }
    set figures {}
    foreach corner {slow fast} {
      lappend figures "setup $corner [format %.3f [worst_slack -corner $corner -max]]" \
        "tns $corner [format %.2f [total_negative_slack -corner $corner -max]]" \
        "hold $corner [format %.3f [worst_slack -corner $corner -min]]"
    }
    lappend lines "$stage $view: [join $figures {, }]"
  }
  unset_case_analysis $test_ports
  set report [open $::env(REPORTS_DIR)/stage_timing_$stage.txt w]
  foreach line $lines {
    puts $report $line
    utl::info FLW 970 $line
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 \
    > $::env(REPORTS_DIR)/stage_paths_$stage.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
    >> $::env(REPORTS_DIR)/stage_paths_$stage.rpt
}
