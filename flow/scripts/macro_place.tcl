# MACRO PLACEMENT

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
if {$grid <= 0} {
  set grid 1
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(REGION_NORTH_QUAD) north_y0 north_y1
lassign $::env(REGION_MIDDLE_BAND) middle_y0 middle_y1
lassign $::env(REGION_SOUTH_QUAD) south_y0 south_y1
set quad_channel $::env(QUAD_CHANNEL)
set map_channel $::env(MAP_CHANNEL)
set quad_gap $::env(QUAD_GAP)
set halo $::env(MACRO_HALO)

proc to_dbu {microns} {
  upvar 1 dbu dbu grid grid
  return [expr {int(round($microns * $dbu / $grid)) * $grid}]
}

# Find each macro by its role
set accumulators [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.g_set\\?\[(\d+)\\?\]\.u_acc[./]u_([pd])[./]u_macro$} $name -> lane set kind]} {
    dict set accumulators $lane $set $kind $inst
  } elseif {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_macro$} $name -> bank]} {
    dict set banks $bank $inst
  } else {
    utl::error FLW 910 "Macro $name has no role in the floorplan."
  }
}
if {[dict size $banks] != 4 || [dict keys $accumulators] ne {0 1}} {
  utl::error FLW 911 "The floorplan holds 4 map banks and 2 lanes of accumulators."
}

# Place one macro by its lower-left corner in core coordinates
proc put_macro {inst x y orient} {
  upvar 1 dbu dbu grid grid core_x0 core_x0 core_y0 core_y0 halo halo
  $inst setOrient $orient
  $inst setLocation [to_dbu [expr {$core_x0 + $x}]] [to_dbu [expr {$core_y0 + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set width [to_dbu $halo]
  odb::dbBox_create $inst $width $width $width $width
  utl::info FLW 912 "[$inst getName] $orient at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

set core_width [expr {$core_x1 - $core_x0}]

# Quads: P macros on top with pins down, D macros below with pins up, set 0
# west. The two sets stand QUAD_GAP apart, which leaves a row corridor across
# the quad for the nets between the middle band and the bottom strip, and the
# rest of the width is split into the west and east strips.
set accumulator_master [[dict get $accumulators 0 0 p] getMaster]
set width [expr {[$accumulator_master getWidth] / double($dbu)}]
set height [expr {[$accumulator_master getHeight] / double($dbu)}]
set side [expr {($core_width - 2 * $width - $quad_gap) / 2}]
foreach {lane quad_y1} [list 0 $north_y1 1 $south_y1] {
  foreach set {0 1} {
    set p_macro [dict get $accumulators $lane $set p]
    set d_macro [dict get $accumulators $lane $set d]
    set x [expr {$set == 0 ? $side : $side + $width + $quad_gap}]
    put_macro $p_macro $x [expr {$quad_y1 - $height}] R0
    put_macro $d_macro $x [expr {$quad_y1 - 2 * $height - $quad_channel}] MX
  }
}

# Middle band: two face-to-face bank pairs against the west strip, stacked
# from the band's north edge back to back, one halo apart. The rows left
# below the stack separate it from the south quad.
set height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set pair [expr {2 * $height + $map_channel}]
put_macro [dict get $banks 0] $side [expr {$middle_y1 - $height}] R0
put_macro [dict get $banks 1] $side [expr {$middle_y1 - $pair}] MX
put_macro [dict get $banks 2] $side [expr {$middle_y1 - $pair - $halo - $height}] R0
put_macro [dict get $banks 3] $side [expr {$middle_y1 - 2 * $pair - $halo}] MX
if {$middle_y1 - 2 * $pair - $halo < $middle_y0} {
  utl::error FLW 913 "The bank stack does not fit the middle band."
}

# KEEP-OUT
# Placement blockage and an obstruction on every layer from Metal1 to
# TopMetal1, so that neither cells, signal wires nor the grid enter it.
lassign $::env(KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout [list [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}
