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
