# TOPMETAL2 FILL
# The fill step covers every routing layer, whatever its rules name, but
# TopMetal2 must hold only the ten supply taps. Its fill is taken out here.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set removed 0
foreach fill [[ord::get_db_block] getFills] {
  if {[$fill getTechLayer] eq $top_metal} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 990 "$removed TopMetal2 fill shapes removed."
