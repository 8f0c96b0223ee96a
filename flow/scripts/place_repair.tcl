# SETUP REPAIR
# Setup is repaired once the design is buffered and before legalization, at
# both corners loaded. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp

# MACRO DIODES
# Each macro input and each cell input that a macro output drives gets its
# antenna diode here, for detailed placement to legalize (macro_diodes.tcl).
source [file join [file dirname [info script]] macro_diodes.tcl]
ensure_macro_diodes [ord::get_db_block] macro_diode_place
