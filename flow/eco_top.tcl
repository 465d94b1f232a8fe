# ===========================================================================
# eco_top.tcl : engine setup and hold repair, routed in place
# ===========================================================================

source flow/load.tcl
source flow/corners.tcl
source flow/reports.tcl
set started [clock seconds]
load_design_corners 6_2_route.odb
source flow/eco_route.tcl

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set summary [open $report_dir/6_3_eco_summary.rpt w]

proc elapsed {} {
    return [expr {[clock seconds] - $::started}]
}

# Worst slack and failing endpoints of one corner and side, from a fresh
# path search
proc corner_figures {corner side} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0]
    return [list $worst [llength $ends]]
}

# Pins over their slew limit at one corner, counted from the report
proc slew_pins {corner} {
    set file $::env(BUILD_DIR)/reports/6_3_eco_slew_$corner.rpt
    tee -quiet -file $file [list report_check_types -max_slew -violators -scenes $corner]
    set in [open $file]
    set count [regexp -all {\(VIOLATED\)} [read $in]]
    close $in
    return $count
}

proc record_timing {label} {
    foreach {corner side check} {slow max setup fast max setup slow min hold fast min hold} {
        lassign [corner_figures $corner $side] worst count
        set line [format "%-14s %-6s %-5s %8.1f ps  %5d endpoints" $label $check $corner $worst $count]
        puts $::summary $line
        utl::info FLW 120 "eco: $line"
    }
    foreach corner {slow fast} {
        set line [format "%-14s %-6s %-5s %5d pins over the limit" $label slew $corner [slew_pins $corner]]
        puts $::summary $line
        utl::info FLW 120 "eco: $line"
    }
    flush $::summary
}

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

read_extracted_copy [info script] $::env(BUILD_DIR)/6_3_eco_before.spef
record_timing before
utl::info FLW 121 "eco: extracted at [elapsed] s"

# ---------------------------------------------------------------------------
# Nets and cells before repair
# ---------------------------------------------------------------------------

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [master_key [$inst getMaster]]]
}
set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# The setup repair only swaps cells to the L threshold, which keeps every
# wire. Left free to buffer and size, the slew and setup repairs rebuilt 305
# nets longer than 20 um on T46, 83 of them over 100 um, and on the one-gcell
# guides below the router's first round ended with 27,360 markers, against
# 1,739 for the hold repair alone. With those nets held, repair_design found
# no slew to repair, so it is not run.

# repair_timing moves a fully routed database onto incremental global
# routing, whose callback then crashed at the first swap on T46 (a segfault
# in GlobalRouter::addDirtyNet). The swaps are therefore made by the repair
# underneath, with the swapped nets estimated on Steiner trees. Its arguments
# after the margin: TNS end fraction, passes, iterations, repairs per pass,
# footprint match, verbose, moves, phases, then skip pin swap, cloning, size
# down, buffering, buffer removal, last gasp, threshold swap and critical
# threshold swap.
set_wire_estimates
est::set_parasitics_src placement
rsz::repair_setup [sta::time_ui_sta $::env(SETUP_MARGIN_PS)] 1.0 10000 -1 1 0 0 vt_swap "" 1 1 1 1 1 1 0 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
utl::info FLW 128 [format "eco: setup repaired, worst setup %.1f ps, %d cells swapped at %d s" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $swapped [elapsed]]

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# The kit's hold buffers are barred with every other xp cell. HB4xp67 gives
# twice the delay of BUFx2 at FF on 1.4 times its area, so it is let back
# in for this repair to halve the number of cells that it adds.
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]

# The repair ends its rounds early whenever it backs out a buffer that cost
# setup, so it is called again while it still adds cells.
for {set round 1} {$round <= 8} {incr round} {
    set cells_now [llength [$block getInsts]]
    repair_timing -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 126 [format "eco: hold repair round %d, worst hold %.1f ps, %d cells added" $round $hold_now \
        [expr {[llength [$block getInsts]] - $cells_before}]]
    if {$hold_now >= $::env(HOLD_MARGIN_PS) || [llength [$block getInsts]] == $cells_now} {
        break
    }
}

# A hold buffer also loads its driver, which may start a setup path that the
# setup repair has just brought to the margin, and the repair then leaves the
# endpoint failing: bank_capture_q[0] to g_word[19].bits_q[16]/SI stayed at
# -4.3 ps at FF on T46 after a setup repair that also sized and buffered.
# Such endpoints get one more round that keeps setup at 0 ps, as the hold
# repairs after the clock tree and the global route do.
if {$hold_now < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 130 [format "eco: hold repair with no setup margin, worst hold %.1f ps, %d cells added" \
        $hold_now [expr {[llength [$block getInsts]] - $cells_before}]]
}

# ---------------------------------------------------------------------------
# Legalize the new cells
# ---------------------------------------------------------------------------

# Every placed cell whose outline the repair left alone is locked, threshold
# swaps included, so that only new and resized cells move and no untouched
# net loses a pin position.
set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set known [dict exists $masters $name]
    if {$known && [lindex [dict get $masters $name] 0] ne [$master getName]} {
        incr resized
    }
    set unchanged [expr {$known && [lindex [dict get $masters $name] 1] == [master_key $master]}]
    if {[$inst getPlacementStatus] eq "PLACED" && $unchanged} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added [expr {[llength [$block getInsts]] - $cells_before}]
puts $summary "cells added        $added"
puts $summary "cells resized      $resized"
record_timing repaired
utl::info FLW 122 "eco: $added cells added, $resized resized and placed at [elapsed] s"

# ---------------------------------------------------------------------------
# Route the changed nets
# ---------------------------------------------------------------------------

lassign [guide_changed_nets $before] changed guides
puts $summary "nets changed       $changed"
utl::info FLW 123 "eco: $changed nets changed, $guides guides at [elapsed] s"

set joined [join_pin_seams]
puts $summary "seams joined       $joined"
utl::info FLW 129 "eco: $joined seams in pins joined at [elapsed] s"

set markers [route_changed_nets $report_dir/6_3_eco_drc.rpt]
write_db $::env(BUILD_DIR)/6_3_eco.odb
puts $summary "router markers     $markers"
utl::info FLW 124 "eco: routed with $markers markers at [elapsed] s"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_wires $::env(BUILD_DIR)/6_3_eco_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_3_eco_after.spef
}
record_timing routed
write_stage_reports 6_3_eco
puts $summary "eco                [elapsed] s"
close $summary
utl::info FLW 125 "eco: [elapsed] s"
