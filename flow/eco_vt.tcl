# ===========================================================================
# eco_vt.tcl : last setup misses mended by LVT swaps
# ===========================================================================

source flow/load.tcl
source flow/corners.tcl
set started [clock seconds]
load_design_corners $::env(VT_SOURCE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/6_4_vt.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The timer's running worst slack went stale after a cell swap here, so
# the worst slack is taken from a fresh path search.
proc worst {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $ends 0] slack]
}

set setup_before [worst max]
set hold_before [worst min]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# An RVT cell on a path that misses setup by less than the margin takes its
# LVT twin, whose layout has the same footprint and pins, so no wire moves.
# A cell whose paths have less than the hold margin is left alone, because
# the faster twin takes hold time too.
set setup_margin $::env(VT_SETUP_MARGIN_PS)
set hold_margin $::env(VT_HOLD_MARGIN_PS)
set swapped {}
for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $setup_margin]
    # Candidates are gathered before any swap, because a swap invalidates
    # the paths found.
    set candidates {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} {
                continue
            }
            set name [get_full_name $cell]
            if {$name ni $swapped && $name ni $candidates
                && [regexp {_ASAP7_75t_R$} [get_property $cell ref_name]]} {
                lappend candidates $name
            }
        }
    }
    set changed 0
    foreach name $candidates {
        set cell [get_cells $name]
        regsub {_ASAP7_75t_R$} [get_property $cell ref_name] {_ASAP7_75t_L} twin_name
        set twin [lindex [get_lib_cells -quiet */$twin_name] 0]
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {$twin eq "" || [llength $output] != 1 || [get_property $output slack_min] < $hold_margin} {
            continue
        }
        replace_cell $cell $twin
        lappend swapped $name
        incr changed
    }
    utl::info FLW 80 [format "eco: round %d, %d paths within %.0f ps, %d cells swapped, setup %.1f ps, hold %.1f ps" \
        $round [llength $ends] $setup_margin $changed [worst max] [worst min]]
    if {$changed == 0} {
        break
    }
}

# The swaps go into a database read afresh, because the extraction above
# rewrites the wires' encoding, and a database written after it streamed
# with wires missing and broke spacing rules in run P14.
set swaps [open $::env(BUILD_DIR)/6_4_vt.swaps w]
foreach name $swapped {
    set cell [get_cells $name]
    puts $swaps [list [[sta::sta_to_db_inst $cell] getName] [get_property $cell ref_name]]
}
close $swaps

set out [open $report_dir/6_4_vt_summary.rpt w]
puts $out [format "setup before       %.1f ps" $setup_before]
puts $out [format "hold before        %.1f ps" $hold_before]
puts $out "cells swapped      [llength $swapped]"
puts $out [format "setup after        %.1f ps" [worst max]]
puts $out [format "hold after         %.1f ps" [worst min]]
close $out
file delete $spef
utl::info FLW 81 "eco: [expr {[clock seconds] - $started}] s"
