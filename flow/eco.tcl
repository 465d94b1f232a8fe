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

# Each net's pins with their cells' masters and places, so that only the
# nets whose pins the repair changed or moved lose their wires
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
            [$inst getOrient] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before [$net getName] [net_signature $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router starts from the routed database's guides, so that at
# the end it routes only the nets whose pins change.
set ceiling [[ord::get_db_tech] findRoutingLayer \
    [expr {[[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] + 1}]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[$ceiling getName] \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-[$ceiling getName]
global_route -start_incremental -allow_congestion

set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_buffer_removal \
    -max_passes $::env(GRT_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Only new and resized cells are legalized. Every other placed cell is
# locked meanwhile, because a neighbour that the legalizer pushed aside
# moves the pins of nets that the repair never touched.
# A resized port buffer is fixed at its pin, and is freed to make room.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set unchanged [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$status eq "PLACED" && $unchanged} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {$status eq "FIRM" && !$unchanged} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set added [expr {[llength [$block getInsts]] - $cells_before}]
utl::info FLW 51 [format "eco: %d cells added, worst setup %.1f ps, worst hold %.1f ps after repair" $added \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------

# The global router gives new guides to the nets whose pins the repair
# changed or moved, and the others keep theirs. Every signal wire is then
# removed and the detailed router starts afresh from the guides. Keeping
# the untouched nets' wires gave the router 365,513 markers in its first
# round on the routed slice of run P7, against 3,897 for a fresh route.
file delete $report_dir/6_3_eco_grt.rpt
tee -quiet -file $report_dir/6_3_eco_grt.rpt [list global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/6_3_eco_grt.drc]
utl::info FLW 54 "eco: [lower_guides] guides moved down to $::env(MAX_ROUTING_LAYER)"
if {[file exists $::env(BUILD_DIR)/htree.guide]} {
    lassign [apply_htree_guides $::env(BUILD_DIR)/htree.guide HTREE_3W2S] nets restored
    utl::info FLW 74 "eco: $nets H-tree nets on their own guides, rule given back to $restored"
}
if {[info exists ::env(ROUTE_GUIDE_SCRIPT)] && $::env(ROUTE_GUIDE_SCRIPT) ne ""} {
    source $::env(ROUTE_GUIDE_SCRIPT)
}

set touched 0
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        incr touched
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 53 "eco: $touched nets changed by the repair, wires of $removed nets removed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $report_dir/6_3_eco_drc.rpt -verbose 1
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
puts $out "nets changed       $touched"
puts $out "eco                [expr {[clock seconds] - $started}] s"
close $out
file delete $spef
utl::info FLW 52 "eco: [expr {[clock seconds] - $started}] s"
