source [file join [file dirname [info script]] clock_tools.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_limit $::env(CTS_LEAF_FANOUT)

# SRAMS ON THEIR CAPTURE LEAVES
# Each clock pin goes on the leaf net of its DOUT capture flops that has the
# most room. With no room left, a copy of that leaf's buffer is hung from the
# same parent net, so the macro stays on the leaf level.
proc leaf_load {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

set added_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set clock_pin [[$sink getInst] findITerm CLK]
      if {$clock_pin eq "NULL" || [[$sink getInst] getMaster] eq [$inst getMaster]} {
        continue
      }
      set leaf [$clock_pin getNet]
      if {$leaf ne "NULL" && [lsearch -exact $leaves $leaf] < 0} {
        lappend leaves $leaf
      }
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 961 "$inst_name/$pin_name has no clocked capture flops."
  }
  set best [lindex [lsort -command {apply {{a b} {expr {[leaf_load $a] - [leaf_load $b]}}}} $leaves] 0]
  if {[leaf_load $best] >= $leaf_limit} {
    set driver [[$best getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::error FLW 964 "[$best getName] is driven by [$driver getName], not a tree buffer."
    }
    incr added_buffers
    set best [copy_tree_buffer $block $driver cts_sram_$added_buffers cts_sram_net_$added_buffers]
  }
  [$inst findITerm $pin_name] connect $best
  utl::info FLW 962 "$inst_name/$pin_name on [$best getName] with [leaf_load $best] sinks."
}
global_connect

# TIMING AFTER THE TREE
# The SDC is read again so that port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaf_buffers [buffer_mixed_clock_nets $::env(CTS_LEAF_BUFFER)]
utl::info FLW 965 "$leaf_buffers leaf buffers for sinks on branch nets."
estimate_parasitics -placement

# LONG TREE WIRES
# In the first routed layout one branch net of clk ran 2 mm to its leaves and
# gave 546 ps of slew at their clock pins. Tree wires over 1 mm get repeaters.
repair_clock_nets -max_wire_length 1000
detailed_placement
estimate_parasitics -placement

# AXI CLOCK LATENCY
# The axil_clk tree is far smaller than the clk tree. Buffers at its root bring
# its mean register latency up to that of clk, so the synchronous crossings
# need little hold repair at the fast corner.
set port_net [[$block findBTerm axil_clk] getNet]
set root_buffer $::env(CTS_ROOT_DELAY_CELL)
for {set step 1} {$step <= 24} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
  if {$gap < 0.08} {
    break
  }
  set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
  set port_box [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
  set x [expr {double([$port_box xMax]) / $dbu + 10 + 6 * $step}]
  set y [expr {double([$port_box yMin]) / $dbu}]
  insert_buffer -buffer_cell $root_buffer -net [$port_net getName] -load_pins $loads \
    -location [list $x $y] -buffer_name axil_clk_delay_$step -net_name axil_clk_delay_net
  estimate_parasitics -placement
}
utl::info FLW 963 "axil_clk mean latency [format %.3f [mean_clock_arrival axil_clk slow]] ns,\
  clk [format %.3f [mean_clock_arrival clk slow]] ns at slow after [expr {$step - 1}] root buffers."
detailed_placement
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
# Setup is repaired with test_mode and scan_en at 0, as in func mode, because
# their paths at the core period are not real and stall the repair. Hold is
# repaired with them free, so that shift paths get it too. Hold cells load the
# SRAM data pins past their 0.6 ns slew limit, hence the last design repair.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose
unset_case_analysis $test_ports
source [file join [file dirname [info script]] hold_tools.tcl]
set padded [pad_hold cts_hold [hold_endpoints 0] $::env(CTS_HOLD_MARGIN) $::env(HOLD_SETUP_ROOM) \
  $::env(HOLD_CELL) 3 -placement]
utl::info FLW 967 "$padded delay cells on endpoint branches."
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing cts
foreach line [clock_latency_report slow] {
  utl::info FLW 966 $line
}
