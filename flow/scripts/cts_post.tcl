source [file join [file dirname [info script]] clock_tools.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_limit $::env(CTS_LEAF_FANOUT)

# SRAMS ON THEIR CAPTURE LEAVES
# Each clock pin goes on a leaf net of its DOUT capture flops, the least
# loaded first: on the leaf itself where it has room for the pin and its
# antenna diode (macro_diodes.tcl) and its buffer lies within 100 um of the pin, else on a copy of that leaf's buffer, hung from
# the same parent net and placed at the pin, so the macro stays on the leaf
# level. A copy goes only under a parent with room, so that no clock net
# passes the fanout limit, and a pin with neither stops the stage: every
# SRAM clock pin has its driver within 100 um.
proc leaf_load {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc sram_leaf_choice {leaves pin_x pin_y limit dbu} {
  set copies {}
  foreach leaf $leaves {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set near [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= 100 * $dbu}]
    if {$near && [leaf_load $leaf] < $limit - 1} {
      return [list direct $leaf]
    }
    if {[leaf_load [[$driver findITerm A] getNet]] < $limit} {
      lappend copies $leaf
    }
  }
  if {[llength $copies]} {
    return [list copy [lindex $copies 0]]
  }
  return {}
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
  set leaves [lsort -command {apply {{a b} {expr {[leaf_load $a] - [leaf_load $b]}}}} $leaves]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  lassign [sram_leaf_choice $leaves $pin_x $pin_y $leaf_limit $dbu] how best
  if {$how eq ""} {
    utl::error FLW 965 "$inst_name/$pin_name finds no capture leaf or parent with room."
  }
  if {$how eq "copy"} {
    set driver [[$best getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::error FLW 964 "[$best getName] is driven by [$driver getName], not a tree buffer."
    }
    incr added_buffers
    set best [copy_tree_buffer $block $driver cts_sram_$added_buffers cts_sram_net_$added_buffers]
    [$block findInst cts_sram_$added_buffers] setLocation $pin_x $pin_y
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

# LEAF SIZES
# Sparse leaves, such as the spare flops a group apart, need a larger buffer
# to keep the sink slew limit at slow.
source [file join [file dirname [info script]] clock_tree.tcl]
for {set round 1} {$round <= 2} {incr round} {
  set resized [size_clock_buffers $block $::env(CLOCK_LOCAL_CELLS) $::env(CLOCK_SINK_SLEW)]
  utl::info FLW 810 "Sizing round $round: $resized local clock buffers upsized."
  estimate_parasitics -placement
}

# TAP BALANCE
# Taps close to the centre, and free taps, whose buffer is faster than a
# clock gate, get delay in front of their stage up to the latest tap of clk.
set core_stages [tap_stages clock_core]
set axil_stages [tap_stages clock_axil]
set ::clock_delay_index 0
foreach stages [list $core_stages $axil_stages] {
  set target [tcl::mathfunc::max {*}[tap_means $stages]]
  for {set round 1} {$round <= 2} {incr round} {
    set added [balance_clock_taps $stages $target $::env(CLOCK_BALANCE_WINDOW) $::env(CLOCK_DELAY_CELL) \
      $::env(CLOCK_DELAY_UNIT) clock_delay]
    detailed_placement
    estimate_parasitics -placement
    set means [tap_means $stages]
    utl::info FLW 811 "Balance round $round: $added delay buffers, tap means [format %.3f \
      [tcl::mathfunc::min {*}$means]] to [format %.3f [tcl::mathfunc::max {*}$means]] ns at slow."
  }
}

# AXI CLOCK LATENCY
set ::axil_delay_index 0
set gap [axil_gap]
if {$gap > 0.08} {
  add_axil_delay 1
  set unit [expr {$gap - [axil_gap]}]
  add_axil_delay [expr {max(0, int(floor(([axil_gap] - 0.04) / $unit)))}]
  while {[axil_gap] > 0.08 && $::axil_delay_index < 40} {
    add_axil_delay 1
  }
}
utl::info FLW 963 "axil_clk mean latency [format %.3f [mean_clock_arrival axil_clk slow]] ns,\
  clk [format %.3f [mean_clock_arrival clk slow]] ns at slow after $::axil_delay_index root buffers;\
  at fast [format %.3f [mean_clock_arrival axil_clk fast]] and [format %.3f [mean_clock_arrival clk fast]] ns."
detailed_placement
estimate_parasitics -placement

# DISTRIBUTION RULE
# Double width and spacing from Metal3 up. The route ECO routes these nets
# whole in each round (route_eco.tcl, ROUTE).
if {$::env(CLOCK_DISTRIBUTION_NDR)} {
  create_ndr -name clock_distribution -width {Metal3:TopMetal1 *2} -spacing {Metal3:TopMetal1 *2}
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [distribution_rule_net [$net getName]]} {
      assign_ndr -ndr clock_distribution -net [$net getName]
      incr ruled
    }
  }
  utl::info FLW 812 "$ruled distribution nets on the clock_distribution rule."
}

# SCAN ORDER BY LEAF
# Shift paths are the shortest paths in the block. Each chain is reordered so
# that flops on one leaf follow each other and the leaves follow by place and
# by clock arrival, which leaves few shift hops for hold repair.
source [file join [file dirname [info script]] scan_leaf_order.tcl]
order_scan_by_leaf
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
source [file join [file dirname [info script]] macro_diodes.tcl]
ensure_macro_diodes $block macro_diode_cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing cts
write_tap_arrivals $::env(REPORTS_DIR)/clock_taps_cts.txt
foreach line [clock_latency_report slow] {
  utl::info FLW 966 $line
}
