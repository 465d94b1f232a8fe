# ===========================================================================
# eco_reset.tcl : slice reset drivers sized on the routed engine
# ===========================================================================

source flow/load.tcl
source flow/reports.tcl
source flow/corners.tcl
set started [clock seconds]

# The slices' own timing views are read ahead of the database, so that
# the reset paths through each slice to its req_ready are timed.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach {corner libs view} [list slow $::env(SS_LIBS) SS fast $::env(FF_LIBS) FF] {
    foreach lib [concat $libs $::env(MACRO_LIBS) $::env(SLICE_BUILD)/$::env(SLICE_MASTER)_$view.lib] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD_DIR)/6_3_eco.odb
source flow/eco_route.tcl

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set summary [open $report_dir/6_4_reset_summary.rpt w]

proc elapsed {} {
    return [expr {[clock seconds] - $::started}]
}

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

read_extracted_copy [info script] $::env(BUILD_DIR)/6_4_reset_before.spef

# The router left a few nets short of a load (on T54 the wires of _02816_
# and _03313_ end on M1 beside a sink pin), so they are routed again with
# the resized cells' nets.
set unrouted [open_nets]
puts $summary "nets not reached   [llength $unrouted] [join $unrouted ,]"

# ---------------------------------------------------------------------------
# Reset chains
# ---------------------------------------------------------------------------

# The buffers and inverters from a slice's rst_n pin back to the band's
# reset copy, led by that register
proc driver_chain {iterm} {
    set chain {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            break
        }
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Worst slack of every path through a chain's outputs. Each path search
# frees the paths of the one before, so the slack is read at once.
proc chain_slack {chain side corner} {
    set worst 1e9
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set paths [find_timing_paths -through $pin -path_delay $side -scenes $corner]
            if {[llength $paths]} {
                set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
            }
        }
    }
    return $worst
}

# Cells a chain member may take: a buffer or inverter of any size in the R
# or L flavour, the register only its L twin, which keeps its outline and
# wires. An L cell counts a little larger, so that an R cell of the same
# size and nearly the same slack is kept.
proc cell_choices {master} {
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_[A-Z]+$} $master -> family]} {
        regsub {_ASAP7_75t_[A-Z]+$} $master {} base
        return [list [list $master 0.0] [list ${base}_ASAP7_75t_L 0.001]]
    }
    set choices {}
    foreach flavour {R L} {
        foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
            set name [get_name $cell]
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && [lsearch -exact -index 0 $choices $name] < 0} {
                lappend choices [list $name [expr {[get_property $cell area] + ($flavour eq "L" ? 0.001 : 0.0)}]]
            }
        }
    }
    return $choices
}

# ---------------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------------

# The band's reset copy reaches each slice's rst_n through the buffers that
# synthesis and placement gave it, and the slice gates req_ready with that
# pin. Each member of the chain takes, in two passes from the register,
# the cell with the best setup slack through the chain that keeps hold at
# FF above the margin, the smallest one within 2 ps of that best.
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [master_key [$inst getMaster]]]
}

set chains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
        lappend chains [$inst getName] [driver_chain [$inst findITerm rst_n]]
    }
}

set resized 0
foreach {slice chain} $chains {
    set setup_before [chain_slack $chain max slow]
    set hold_before [chain_slack $chain min fast]
    set cells_before [lmap inst $chain {[$inst getMaster] getName}]
    for {set pass 1} {$pass <= 2} {incr pass} {
        foreach inst $chain {
            set name [$inst getName]
            set current [[$inst getMaster] getName]
            set trials {}
            foreach choice [cell_choices $current] {
                lassign $choice cell area
                replace_cell $name $cell
                set hold [chain_slack $chain min fast]
                if {$hold >= $::env(HOLD_MARGIN_PS)} {
                    lappend trials [list $cell [chain_slack $chain max slow] $area]
                }
            }
            if {![llength $trials]} {
                replace_cell $name $current
                continue
            }
            set best [lindex [lsort -real -decreasing -index 1 $trials] 0 1]
            set near {}
            foreach trial $trials {
                if {[lindex $trial 1] >= $best - 2.0} {
                    lappend near $trial
                }
            }
            set choice [lindex [lsort -real -index 2 $near] 0 0]
            replace_cell $name $choice
        }
    }
    set cells_after [lmap inst $chain {[$inst getMaster] getName}]
    set line [format "%-9s setup %7.1f -> %7.1f ps  hold %7.1f -> %7.1f ps  %s -> %s" $slice $setup_before \
        [chain_slack $chain max slow] $hold_before [chain_slack $chain min fast] \
        [join $cells_before ,] [join $cells_after ,]]
    puts $summary $line
    utl::info FLW 140 "reset: $line"
    foreach old $cells_before new $cells_after {
        if {$old ne $new} {
            incr resized
        }
    }
}
puts $summary "cells resized      $resized"
flush $summary

# ---------------------------------------------------------------------------
# Legalize and route
# ---------------------------------------------------------------------------

# Only the resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $masters $name]
                         && [lindex [dict get $masters $name] 1] == [master_key [$inst getMaster]]}]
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

lassign [guide_changed_nets $before $unrouted] changed guides
puts $summary "nets changed       $changed"
utl::info FLW 141 "reset: $changed nets changed, $guides guides at [elapsed] s"

set joined [join_pin_seams]
puts $summary "seams joined       $joined"

set markers [route_changed_nets $report_dir/6_4_reset_drc.rpt]
write_db $::env(BUILD_DIR)/6_4_reset.odb
puts $summary "router markers     $markers"
utl::info FLW 142 "reset: routed with $markers markers at [elapsed] s"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_wires $::env(BUILD_DIR)/6_4_reset_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_4_reset_after.spef
}
set unrouted [open_nets]
puts $summary "nets not reached   [llength $unrouted] [join $unrouted ,]"
foreach {slice chain} $chains {
    set line [format "%-9s routed setup %7.1f ps  hold %7.1f ps" $slice [chain_slack $chain max slow] \
        [chain_slack $chain min fast]]
    puts $summary $line
    utl::info FLW 143 "reset: $line"
}
foreach {corner side} {slow max fast min} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
    puts $summary [format "worst %-5s %-3s     %7.1f ps" $corner $side $worst]
}
write_stage_reports 6_4_reset
puts $summary "reset              [elapsed] s"
close $summary
utl::info FLW 144 "reset: [elapsed] s"
