# RULE NETS
# The flow's antenna rounds route again on the wires of the first route, so a
# rule net can come out with a segment end lost (clock_tools.tcl, RULE NETS).
# Then every rule net is routed again whole.
source [file join [file dirname [info script]] clock_tools.tcl]
set block [ord::get_db_block]
set broken [broken_rule_nets $block]
if {[llength $broken]} {
  utl::warn FLW 952 "[llength $broken] rule nets with a lost segment end: $broken"
  unwire_rule_nets $block
  detailed_route {*}$::all_args
  set broken [broken_rule_nets $block]
}
if {[llength $broken]} {
  utl::error FLW 953 "[llength $broken] rule nets still with a lost segment end: $broken"
}
