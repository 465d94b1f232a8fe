# ===========================================================================
# eco.tcl : timing repair on the routed database
# ===========================================================================

source flow/load.tcl
source flow/guides.tcl
source flow/corners.tcl
source flow/reports.tcl
set started [clock seconds]
load_design_corners 6_2_route.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_estimates
set_routing_resources
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/6_3_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Scan enable stays free, so that shift paths are repaired too
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 50 [format "eco: worst setup %.1f ps, worst hold %.1f ps on extracted wires" \
    $setup_slack $hold_slack]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_buffer_removal \
    -max_passes $::env(GRT_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
set added [expr {[llength [$block getInsts]] - $cells_before}]
utl::info FLW 51 [format "eco: %d cells added, worst setup %.1f ps, worst hold %.1f ps after repair" $added \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------

# Every net is routed again from fresh guides. The global router skips a
# net that still has wires, and the old guides of a repaired net missed its
# moved pins (2,534 nets on the first trial), which stopped the detailed
# router in its first round.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
utl::info FLW 53 "eco: wires of $touched nets removed"

set ceiling [[ord::get_db_tech] findRoutingLayer \
    [expr {[[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] + 1}]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[$ceiling getName] \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-[$ceiling getName]
file delete $report_dir/6_3_eco_grt.rpt
tee -quiet -file $report_dir/6_3_eco_grt.rpt [list global_route -allow_congestion -verbose \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $report_dir/6_3_eco_grt.drc]
utl::info FLW 54 "eco: [lower_guides] guides moved down to $::env(MAX_ROUTING_LAYER)"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $report_dir/6_3_eco_drc.rpt -verbose 1
global_connect

write_db $::env(BUILD_DIR)/6_3_eco.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/6_3_eco_drc.rpt]} {
    set file [open $report_dir/6_3_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
set out [open $report_dir/6_3_eco_summary.rpt w]
puts $out "router markers     $markers"
puts $out "cells added        $added"
puts $out "nets rerouted      $touched"
puts $out "eco                [expr {[clock seconds] - $started}] s"
close $out
file delete $spef
utl::info FLW 52 "eco: [expr {[clock seconds] - $started}] s"
