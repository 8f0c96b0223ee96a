# PIN PLACEMENT

proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread one group evenly over a span of an edge, on the layer's track grid.
proc place_group {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / double(max($count, 1))}]
  set track [expr {$edge in {west east} ? 0.42 : 0.48}]
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {round($along / $track) * $track}]
    switch $edge {
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
      south { set location [list $along $die_y0] }
      north { set location [list $along $die_y1] }
    }
    set size [expr {$edge in {west east} ? {0.8 0.2} : {0.2 0.8}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(REGION_NORTH_QUAD) north_y0 north_y1
lassign $::env(REGION_MIDDLE_BAND) middle_y0 middle_y1
lassign $::env(REGION_SOUTH_QUAD) south_y0 south_y1
lassign $::env(KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $::env(PINS_WEST) frame_group clock_group map_group axil_group

# West edge, north to south, each group over the region that holds its registers
set frame_span [list [expr {$core_y0 + $north_y0 + 20}] [expr {$core_y0 + $north_y1 - 20}]]
set clock_span [list [expr {$core_y0 + $middle_y1 - 20}] [expr {$core_y0 + $north_y0 + 10}]]
set map_span [list [expr {$core_y0 + $middle_y0 + 40}] [expr {$core_y0 + $middle_y1 - 40}]]
set axil_span [list [expr {$core_y0 + 20}] [expr {$core_y0 + $south_y1 - 20}]]

place_group [lreverse [pin_names $frame_group]] west $::env(PIN_LAYER_EDGE) {*}$frame_span
place_group [lreverse [pin_names $clock_group]] west $::env(PIN_LAYER_EDGE) {*}$clock_span
place_group [lreverse [pin_names $map_group]] west $::env(PIN_LAYER_EDGE) {*}$map_span
place_group [lreverse [pin_names $axil_group]] west $::env(PIN_LAYER_EDGE) {*}$axil_span

# East edge, beside the readout in the middle band
place_group [pin_names $::env(PINS_EAST)] east $::env(PIN_LAYER_EDGE) \
  [expr {$core_y0 + $middle_y0 + 200}] [expr {$core_y0 + $middle_y1 - 200}]

# South edge, west of the keep-out
place_group [pin_names [lindex $::env(PINS_SOUTH) 0]] south $::env(PIN_LAYER_SOUTH) \
  [expr {$core_x0 + 200}] [expr {$keepout_x0 - 200}]
