# REFERENCE REGISTERS AGAINST THE MEAN, ONE CORNER
# Reads a routed database as sign-off does at one corner (corner Liberty, the
# corner's SPEF, then the SDC with the tree built) and prints, for each pin of
# OFFSET_PINS (lines "method clock pin"), its clock arrival midway between
# early and late, the clock's mean over its registers and the difference,
# then the register that the SDC picked in this session.
source [file join [file dirname [info script]] .. flow scripts corner_libs.tcl]
set corner $::env(OFFSET_CORNER)
read_corner_view $corner $::env(OFFSET_DATABASE) $::env(OFFSET_SPEF) $::env(OFFSET_SDC)
set channel [open $::env(OFFSET_PINS)]
set requests [split [string trim [read $channel]] "\n"]
close $channel
foreach request $requests {
  lassign $request method clock name
  if {![info exists mean($clock)]} {
    lassign [::clock_arrival::measure $clock] - - means
    if {[dict size $means] != 1} {
      error "$clock: [dict size $means] corners in the session, expected one"
    }
    set mean($clock) [sta::time_sta_ui [lindex $means 1]]
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "$name: [llength $pin] pins"
  }
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock]} {
    error "$name: no rising arrival of $clock"
  }
  set arrival [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
  puts [format "OFFSET %s %s %s %s %.4f %.4f %+.4f" $corner $method $clock $name $arrival $mean($clock) [expr {$arrival - $mean($clock)}]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock name
  puts "PICKED $corner $clock $name"
}
