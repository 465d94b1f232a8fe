# ===========================================================================
# detail_route.tcl : detailed route on M2 to M5
# ===========================================================================

source flow/load.tcl
source flow/guides.tcl
set started [clock seconds]
load_design 6_1_grt.odb

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set moved [lower_guides]
utl::info FLW 35 "route: $moved guides moved down to $::env(MAX_ROUTING_LAYER)"
# A level may change the global router's guides with a script of its own.
if {[info exists ::env(ROUTE_GUIDE_SCRIPT)] && $::env(ROUTE_GUIDE_SCRIPT) ne ""} {
    source $::env(ROUTE_GUIDE_SCRIPT)
}
if {[file exists $::env(BUILD_DIR)/htree.guide]} {
    lassign [apply_htree_guides $::env(BUILD_DIR)/htree.guide HTREE_3W2S] nets restored
    utl::info FLW 74 "route: $nets H-tree nets on their own guides, rule given back to $restored"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $report_dir/6_2_route_drc.rpt -verbose 1

write_db $::env(BUILD_DIR)/6_2_route.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Markers left by the router, counted from its report
set markers 0
if {[file exists $report_dir/6_2_route_drc.rpt]} {
    set file [open $report_dir/6_2_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
set out [open $report_dir/6_2_route_summary.rpt w]
puts $out "router markers     $markers"
puts $out "detailed route     [expr {[clock seconds] - $started}] s"
close $out
