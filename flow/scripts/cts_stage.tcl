# CLOCK TREE STAGE
# The flow's tree builder is not used: the hooks build every clock net from
# the port to the leaves (cts_pre.tcl), then balance and repair (cts_post.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PRE_CTS_TCL)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

source $::env(POST_CTS_TCL)

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
