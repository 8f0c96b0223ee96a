# SCAN SWAP
# Every flop becomes its muxed-D twin here, because scan_replace crashes once
# the power grid is built. Chains are stitched after global placement.
set_dft_config -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "No scan_en net to drive the scan enables."
}
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
utl::info FLW 902 "Scan flops $swapped, plain flops left $plain."
if {$plain > 0} {
  utl::error FLW 903 "$plain flops have no scan twin."
}
