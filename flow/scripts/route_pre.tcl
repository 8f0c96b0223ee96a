# LAYER RESERVES
# Global routing overflowed only at the east and west mouths of the map and
# quad channels, on Metal3 and Metal5, where the channel's horizontal wires
# leave past the macro corners. Metal5 carries few signals elsewhere, so it
# keeps no reserve, and Metal3 keeps 40% for pin access. A 5% reserve on
# Metal5 left one edge at the east mouth of lane 1's accumulator channel one
# track short, which stops the flow's incremental route after power recovery.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.0

# The flow's incremental routes after repair do not take -allow_congestion, so
# a single overflowing edge would stop the stage. It is set for the session.
grt::set_allow_congestion 1

# METAL4 OVER THE SRAMS
# The SRAMs' supply pins run upright on Metal4 across the whole macro, under
# the Metal5 straps of the macro grid, and their obstruction leaves gaps that
# the global router counts as capacity. On the third layout the detailed
# router then laid the sequencer's nets from the map channels to the bottom
# strip across lane 1's macro stack on Metal4 and Metal5 and left shorts with
# VDD and VSS there (46 after the first route, 72 report entries after the
# route ECO). A Metal4 routing obstruction over each macro, short of the
# 5 um strip along its pin edge, sends such crossings to TopMetal1, which
# the macros leave free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set pin_strip [expr {5 * $dbu}]
set covered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_y [expr {$pin_y + $y}]
        incr pins
      }
    }
  }
  if {!$pins} {
    utl::error FLW 950 "[$inst getName] has no signal pin shapes."
  }
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$pin_y / $pins < ($y0 + $y1) / 2} {
    set y0 [expr {$y0 + $pin_strip}]
  } else {
    set y1 [expr {$y1 - $pin_strip}]
  }
  odb::dbObstruction_create $block $metal4 [$box xMin] $y0 [$box xMax] $y1
  incr covered
}
utl::info FLW 951 "Metal4 routing obstruction over $covered macros."
