# FINAL TIMING
# Parasitics are the flow's own extraction, read for both corners.
source [file join [file dirname [info script]] stage_timing.tcl]
stage_timing final
report_design_area
