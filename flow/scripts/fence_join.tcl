# FENCE MEMBERS
# Buffers from repair join no group, so legalization would push those in a
# channel out of it. Every ungrouped cell that lies inside a fence joins it.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 960 "Cells joining the channel fences before legalization: $joined."
