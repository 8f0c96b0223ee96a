# SETUP REPAIR
# Setup is repaired once the design is buffered and before legalization, at
# both corners loaded. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp
