# ROWS
# Rows stop at the macro halos and at the keep-out, so that row area counts
# only sites that cells can use.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_x0 [expr {int(round($keepout_x0 * $dbu))}]
set keepout_y1 [expr {int(round($keepout_y1 * $dbu))}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keepout_x0 - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites $site_width
  }
  incr trimmed
}
utl::info FLW 920 "Rows trimmed at the keep-out: $trimmed."
