# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which can clock
# an SRAM after its DOUT capture flops. The pins leave the build here and join
# their capture flops' leaf nets in the post-tree hook.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree build."

# TAPS AND DISTRIBUTION
# The whole tree is built here (clock_tree.tcl): the tap stages and the local
# tree of fixed depth below each, then from each port a trunk to the central
# buffer and branches to the tile buffers that drive the tap stages.
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set ::clock_tap_nets {}
set ::clock_tap_stages {}
set ::clock_repeater_index 0
set ::clock_local_index 0
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set local_sizes $::env(CLOCK_LOCAL_SIZES)
set tap_limit [expr [join $local_sizes *]]

# The axil_clk tree runs from the same central point with as many branch
# levels as clk, so that its latency follows clk's at every corner.
set shared {}
set local_buffers 0
foreach {port prefix} {clk clock_core axil_clk clock_axil} {
  set first_tap [llength $::clock_tap_nets]
  set taps [build_clock_taps $block $port $prefix $::env(CLOCK_TAP_GRID) $::env(CLOCK_TAP_MIN_SINKS) \
    $tap_limit $::env(CLOCK_TAP_CELL)]
  foreach name [lrange $::clock_tap_nets $first_tap end] {
    incr local_buffers [build_local_tree $block [$block findNet $name] clock_local $::env(CLOCK_LOCAL_CELLS) \
      $local_sizes $::env(CLOCK_LEAF_SPAN)]
  }
  set shared [build_clock_distribution $block $port $prefix $::env(CLOCK_TRUNK_CELL) $::env(CLOCK_BRANCH_CELL) \
    $::env(CLOCK_TILE_CELL) $::env(CLOCK_BRANCH_FANOUT) $::env(CTS_LEAF_FANOUT) {*}$shared]
  utl::info FLW 807 "$port: $taps taps."
}
utl::info FLW 809 "$local_buffers local tree buffers below [llength $::clock_tap_nets] tap stages."

# Repeaters on long distribution nets
set repeaters 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" && [string match clock_*_net* $name] && ![string match clock_local_* $name] \
    && $name ni $::clock_tap_nets || $name in {clk axil_clk}} {
    incr repeaters [repeat_clock_net $net $::env(CLOCK_TRUNK_CELL) $::env(CLOCK_REPEATER_DISTANCE) \
      $::env(CLOCK_ISOLATE_DISTANCE) clock_repeater]
  }
}
utl::info FLW 808 "$repeaters repeaters on the clock distribution."

# The distribution keeps the default rule. With double width and spacing on
# Metal3 and above, the second repair round of the route ECO left 13 of the
# distribution's nets open in the first Release 1.1 build (DRT-0206), while
# the first round and the main detailed route had connected them.
