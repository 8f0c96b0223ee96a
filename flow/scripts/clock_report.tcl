# CLOCK LATENCY OF ONE CORNER
# One corner a session, with that corner's parasitics, as sign-off reads it.
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] corner_libs.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
read_corner_view $corner $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Aims of the tree, in ns
set aims [dict create insertion 2.5 skew 0.5 port 0.3 means 0.1 slew 0.150]

set report [open $::env(CLOCK_REPORT) a]
foreach line [concat [clock_latency_report $corner] [clock_aims_report $corner $aims]] {
  puts $report $line
  puts $line
}
close $report
write_tap_arrivals [file rootname $::env(CLOCK_REPORT)]_taps_$corner.txt
