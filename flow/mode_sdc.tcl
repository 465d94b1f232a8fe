# ===========================================================================
# mode_sdc.tcl : hand-off constraints of one mode
# ===========================================================================

source flow/load.tcl
set mode $::env(VIEW_MODE)
load_design 6_final.odb

# Propagated clocks, as on the routed level
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(BUILD_DIR)/$::env(TOP_MODULE)_$mode.sdc
