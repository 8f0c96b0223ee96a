# Global placement alone is kept, so spares and chains can be redone from it.
write_db $::env(RESULTS_DIR)/3_3_place_gp_bare.odb

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
