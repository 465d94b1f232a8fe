# ===========================================================================
# eco_vt_top.tcl : engine taps, skew, setup and slew by flavour swaps
# ===========================================================================

source flow/load.tcl
set started [clock seconds]

# Flavours of one cell share its footprint and pins, so a swap moves no
# wire. The database is read first, and a flavour's library that it lacks
# is added to it, because masters read before read_db are not the
# database's own and swapping to one crashed the timer.
read_db $::env(BUILD_DIR)/$::env(VT_SOURCE)
foreach lef $::env(CELL_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[[ord::get_db] findLib $name] eq "NULL"} {
        read_lef -library $lef
    }
}

set block [ord::get_db_block]
define_corners slow fast
foreach {corner libs view} [list slow $::env(SS_LIBS) SS fast $::env(FF_LIBS) FF] {
    foreach lib [concat $libs $::env(MACRO_LIBS) $::env(SLICE_BUILD)/$::env(SLICE_MASTER)_$view.lib] {
        read_liberty -corner $corner $lib
    }
}

source flow/eco_route.tcl

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set summary [open $report_dir/6_4_vt_summary.rpt w]

read_extracted_copy [info script] $::env(BUILD_DIR)/6_4_vt.spef

proc worst {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $ends 0] slack]
}

set setup_source [worst max]
set hold_source [worst min]

proc flavour_of {master} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        return ""
    }
    return $flavour
}

proc swap {inst flavour} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavour" twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        return 0
    }
    $inst swapMaster $twin
    return 1
}

# ---------------------------------------------------------------------------
# Tap arrivals
# ---------------------------------------------------------------------------

# The taps are the slices' clock pins. Each is driven by a leaf, whose
# input is driven by a level-1 node.
set slice_master [[ord::get_db] findMaster $::env(SLICE_MASTER)]
set taps {}
set tree {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
        continue
    }
    set pin [$inst findITerm $::env(CLOCK_PORT)]
    lappend taps "[$inst getName]/$::env(CLOCK_PORT)"
    set leaf [[[$pin getNet] getFirstOutput] getInst]
    set node [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    foreach cell [list $leaf $node] {
        if {[lsearch -exact $tree $cell] < 0} {
            lappend tree $cell
        }
    }
}
set tap_file $report_dir/6_4_vt_taps.tmp

proc tap_arrivals {corner} {
    set arrivals {}
    foreach tap $::taps {
        set pin [get_pins $tap]
        report_checks -through $pin -to $pin -unconstrained -path_delay max -scenes $corner \
            -digits 2 -format end > $::tap_file
        set file [open $::tap_file]
        set text [read $file]
        close $file
        if {![regexp {\)\s+\S+\s+(-?[0-9.]+)\s+\S+\s+\(} $text -> arrival]} {
            utl::error FLW 90 "vt: no clock arrival at $tap at the $corner corner"
        }
        lappend arrivals $arrival
    }
    return $arrivals
}

proc tap_spread {} {
    set spread 0.0
    foreach corner {slow fast} {
        set arrivals [tap_arrivals $corner]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    }
    return $spread
}

# The routed trunk of run T54t reached the east node through 230 ohm more
# than the west, and the east taps were 11.8 ps late at SS. One tree cell
# at a time takes the flavour that narrows the spread most at the worse
# corner, since a flavour step moves SS two to three times as far as FF.
set flavours $::env(VT_FLAVOURS)
set tap_before {}
foreach corner {slow fast} {
    lappend tap_before $corner [tap_arrivals $corner]
}
set spread [tap_spread]
set tree_swaps {}
for {set step 0} {$step < 2 * [llength $tree]} {incr step} {
    set best ""
    set best_spread $spread
    foreach inst $tree {
        set current [flavour_of [[$inst getMaster] getName]]
        foreach flavour $flavours {
            if {$flavour eq $current || ![swap $inst $flavour]} {
                continue
            }
            set trial [tap_spread]
            swap $inst $current
            if {$trial < $best_spread - 0.2} {
                set best [list $inst $flavour]
                set best_spread $trial
            }
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best inst flavour
    swap $inst $flavour
    set spread $best_spread
    dict set tree_swaps [$inst getName] [[$inst getMaster] getName]
}
foreach {corner arrivals} $tap_before {
    puts $summary [format "taps before   %-4s %s ps" $corner $arrivals]
}
foreach corner {slow fast} {
    puts $summary [format "taps after    %-4s %s ps" $corner [tap_arrivals $corner]]
}
dict for {name master} $tree_swaps {
    puts $summary "tree swap     $name $master"
}
file delete $tap_file

# ---------------------------------------------------------------------------
# Flavour budget
# ---------------------------------------------------------------------------

# The fastest flavour is held to a share of the cells well inside the
# specification's limit.
set setup_margin $::env(VT_SETUP_MARGIN_PS)
set hold_margin $::env(VT_HOLD_MARGIN_PS)
set fastest [lindex $flavours end]
set cell_count 0
set fastest_count 0
foreach inst [$block getInsts] {
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour in $flavours} {
        incr cell_count
        if {$flavour eq $fastest} {
            incr fastest_count
        }
    }
}
set fastest_limit [expr {int($cell_count * $::env(VT_FASTEST_PCT) / 100.0)}]

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getInst] getMaster] ne $slice_master
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $pin
    }
}

proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || ![string is double -strict [$path arrival]]} {
        return -1e9
    }
    return [expr {[$path arrival] * 1e12}]
}

proc latest_sink {} {
    set latest {}
    set arrival -1e9
    foreach pin $::sinks {
        set value [late_arrival $pin]
        if {$value > $arrival} {
            set arrival $value
            set latest $pin
        }
    }
    return [list $latest $arrival]
}

# ---------------------------------------------------------------------------
# Band delay chains
# ---------------------------------------------------------------------------

# The band's clock delay cells all take the fastest flavour at once, so
# every band branch comes earlier by about the same amount and the branches
# stay matched. The group goes back unless hold keeps its worst figure and
# the latest sink comes earlier.
set chain_hold_floor [expr {min([worst min], $hold_margin)}]
set chain_setup_floor [worst max]
lassign [latest_sink] latest chain_latest_before
set chain {}
foreach inst [$block getInsts] {
    if {[string match band_delay* [$inst getName]]} {
        set current [flavour_of [[$inst getMaster] getName]]
        if {$current in $flavours && $current ne $fastest} {
            lappend chain [list $inst $current]
        }
    }
}
if {$fastest_count + [llength $chain] > $fastest_limit} {
    set chain {}
}
foreach entry $chain {
    swap [lindex $entry 0] $fastest
}
set chain_hold [worst min]
set chain_setup [worst max]
lassign [latest_sink] latest chain_latest_after
if {[llength $chain] && ($chain_hold < $chain_hold_floor || $chain_setup < $chain_setup_floor
                         || $chain_latest_after >= $chain_latest_before)} {
    foreach entry $chain {
        swap {*}$entry
    }
    utl::info FLW 96 [format "vt: band delay cells kept, hold %.1f ps, setup %.1f ps, latest sink %.1f ps" \
        $chain_hold $chain_setup $chain_latest_after]
    set chain {}
}
set chain_swaps {}
foreach entry $chain {
    set inst [lindex $entry 0]
    dict set chain_swaps [$inst getName] [[$inst getMaster] getName]
    incr fastest_count
}
puts $summary [format "band delays   %d cells %s, latest sink %.1f ps before, %.1f ps after" \
    [dict size $chain_swaps] $fastest $chain_latest_before $chain_latest_after]

# ---------------------------------------------------------------------------
# Setup swaps
# ---------------------------------------------------------------------------

set setup_before [worst max]
set hold_before [worst min]

# A cell on a path within the setup margin takes the next faster flavour,
# unless its paths have less than the hold margin, because the faster twin
# takes hold time too.

set swapped {}
for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                  -slack_max $setup_margin]
    set candidates {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [lsearch -exact $tree [$iterm getInst]] >= 0} {
                continue
            }
            set inst [$iterm getInst]
            if {$inst eq "NULL"} {
                continue
            }
            set name [$inst getName]
            if {[lsearch -exact $candidates $name] < 0} {
                lappend candidates $name
            }
        }
    }
    set changed 0
    foreach name $candidates {
        set inst [$block findInst $name]
        set index [lsearch -exact $flavours [flavour_of [[$inst getMaster] getName]]]
        if {$index < 0 || $index == [llength $flavours] - 1} {
            continue
        }
        set next [lindex $flavours [expr {$index + 1}]]
        if {$next eq $fastest && $fastest_count >= $fastest_limit} {
            continue
        }
        set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
        if {[llength $output] != 1 || [get_property $output slack_min] < $hold_margin} {
            continue
        }
        if {![swap $inst $next]} {
            continue
        }
        dict set swapped $name [[$inst getMaster] getName]
        if {$next eq $fastest} {
            incr fastest_count
        }
        incr changed
    }
    utl::info FLW 91 [format "vt: round %d, %d paths within %.0f ps, %d cells swapped, setup %.1f ps, hold %.1f ps" \
        $round [llength $ends] $setup_margin $changed [worst max] [worst min]]
    if {$changed == 0} {
        break
    }
}

# ---------------------------------------------------------------------------
# Slew swaps
# ---------------------------------------------------------------------------

# Pins over their slew limit at SS, from the timer's report
set slew_file $report_dir/6_4_vt_slew.rpt

proc slew_pins {} {
    report_check_types -max_slew -violators -scenes slow > $::slew_file
    set file [open $::slew_file]
    set pins {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

# The driver of each such pin takes the next faster flavour, on the same
# terms as above, since the routed wires cannot be buffered without a new
# route.
set slew_before [llength [slew_pins]]
set slew_swapped 0
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach pin [slew_pins] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [lsearch -exact $drivers [[$driver getInst] getName]] < 0} {
            lappend drivers [[$driver getInst] getName]
        }
    }
    set changed 0
    foreach name $drivers {
        set inst [$block findInst $name]
        if {[lsearch -exact $tree $inst] >= 0} {
            continue
        }
        set index [lsearch -exact $flavours [flavour_of [[$inst getMaster] getName]]]
        if {$index < 0 || $index == [llength $flavours] - 1} {
            continue
        }
        set next [lindex $flavours [expr {$index + 1}]]
        if {$next eq $fastest && $fastest_count >= $fastest_limit} {
            continue
        }
        set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
        if {[llength $output] != 1 || [get_property $output slack_min] < $hold_margin} {
            continue
        }
        if {![swap $inst $next]} {
            continue
        }
        dict set swapped $name [[$inst getMaster] getName]
        if {$next eq $fastest} {
            incr fastest_count
        }
        incr changed
    }
    incr slew_swapped $changed
    utl::info FLW 93 "vt: slew round $round, [llength $drivers] drivers, $changed cells swapped"
    if {$changed == 0} {
        break
    }
}
set slew_after [llength [slew_pins]]

# ---------------------------------------------------------------------------
# Latest sinks
# ---------------------------------------------------------------------------

# The engine's own registers are the hierarchy's latest sinks and the
# slices' SRAMs its earliest, so the skew across both levels falls only as
# the latest engine sinks come earlier. The tree buffers above the latest
# sink, leaf first, take the next faster flavour while hold keeps its worst
# figure and the sinks' own paths keep the setup margin. Buffers above the
# tree builder's keep their flavour here, because the band's branches are
# matched to each other.
proc tree_buffers {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set buffers {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            return $buffers
        }
        lappend buffers [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

proc sink_cells {buffer} {
    set cells {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend cells {*}[sink_cells [$iterm getInst]]
        } else {
            lappend cells [[$iterm getInst] getName]
        }
    }
    return $cells
}

proc sinks_setup {cells} {
    set slack 1e9
    foreach name $cells {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    return $slack
}

set hold_floor [expr {min([worst min], $hold_margin)}]
lassign [latest_sink] latest latest_before
set skew_swaps {}
set blocked {}
for {set step 0} {$step < 200} {incr step} {
    set accepted 0
    foreach buffer [tree_buffers $latest] {
        set current [flavour_of [[$buffer getMaster] getName]]
        set index [lsearch -exact $flavours $current]
        if {$index < 0 || $index == [llength $flavours] - 1 || [lsearch -exact $blocked $buffer] >= 0} {
            continue
        }
        set next [lindex $flavours [expr {$index + 1}]]
        if {$next eq $fastest && $fastest_count >= $fastest_limit} {
            continue
        }
        set cells [sink_cells $buffer]
        set setup_floor [expr {min([sinks_setup $cells], $setup_margin)}]
        swap $buffer $next
        set hold [worst min]
        set setup [sinks_setup $cells]
        if {$hold < $hold_floor || $setup < $setup_floor} {
            swap $buffer $current
            lappend blocked $buffer
            utl::info FLW 95 [format "vt: %s kept, hold %.1f ps (floor %.1f), setup at its sinks %.1f ps (floor %.1f)" \
                [$buffer getName] $hold $hold_floor $setup $setup_floor]
            continue
        }
        dict set skew_swaps [$buffer getName] [[$buffer getMaster] getName]
        if {$next eq $fastest} {
            incr fastest_count
        }
        set accepted 1
        break
    }
    if {!$accepted} {
        break
    }
    lassign [latest_sink] latest arrival
}
lassign [latest_sink] latest latest_after
utl::info FLW 94 [format "vt: latest sink %.1f ps before, %.1f ps after (%s), %d tree buffers swapped" \
    $latest_before $latest_after [get_full_name $latest] [dict size $skew_swaps]]
dict for {name master} $skew_swaps {
    puts $summary "skew swap     $name $master"
}
puts $summary [format "latest sink   %.1f ps before, %.1f ps after, %s" $latest_before $latest_after \
    [get_full_name $latest]]

# ---------------------------------------------------------------------------
# Capture clocks
# ---------------------------------------------------------------------------

# An endpoint still short of setup has the tree buffers above its register,
# leaf first, take the next slower flavour. A swap stands only if the
# endpoint gains, hold keeps its floor and the paths that the buffer's sinks
# launch keep the setup margin.
set sink_of [dict create]
foreach pin $sinks {
    dict set sink_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

proc sinks_launch {cells} {
    set slack 1e9
    foreach name $cells {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    return $slack
}

set capture_swaps {}
for {set round 0} {$round < 20} {incr round} {
    set accepted 0
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} {
            lappend endpoints [$end pin]
        }
    }
    foreach endpoint $endpoints {
        set register [[[sta::sta_to_db_pin $endpoint] getInst] getName]
        if {![dict exists $sink_of $register]} {
            continue
        }
        foreach buffer [tree_buffers [dict get $sink_of $register]] {
            set current [flavour_of [[$buffer getMaster] getName]]
            set index [lsearch -exact $flavours $current]
            if {$index <= 0 || [lsearch -exact $blocked $buffer] >= 0} {
                continue
            }
            set cells [sink_cells $buffer]
            set launch_floor [expr {min([sinks_launch $cells], $setup_margin)}]
            set gain_floor [get_property $endpoint slack_max]
            swap $buffer [lindex $flavours [expr {$index - 1}]]
            set hold [worst min]
            set launch [sinks_launch $cells]
            set gain [get_property $endpoint slack_max]
            if {$hold < $hold_floor || $launch < $launch_floor || $gain <= $gain_floor} {
                swap $buffer $current
                lappend blocked $buffer
                utl::info FLW 97 [format "vt: %s kept, endpoint %.1f ps, hold %.1f ps, launch %.1f ps" \
                    [$buffer getName] $gain $hold $launch]
                continue
            }
            dict set capture_swaps [$buffer getName] [[$buffer getMaster] getName]
            utl::info FLW 98 [format "vt: %s to %s, endpoint %s %.1f ps" [$buffer getName] \
                [[$buffer getMaster] getName] [get_full_name $endpoint] $gain]
            set accepted 1
            break
        }
        if {$accepted} {
            break
        }
    }
    if {!$accepted} {
        break
    }
}
dict for {name master} $capture_swaps {
    puts $summary "capture swap  $name $master"
}

# ---------------------------------------------------------------------------
# Swaps and summary
# ---------------------------------------------------------------------------

# The swaps go into the database read afresh, as the extraction rewrote
# the wires of this one.
set swaps [open $::env(BUILD_DIR)/6_4_vt.swaps w]
dict for {name master} [dict merge $tree_swaps $chain_swaps $swapped $skew_swaps $capture_swaps] {
    puts $swaps [list $name $master]
}
close $swaps

puts $summary [format "setup source  %.1f ps" $setup_source]
puts $summary [format "hold source   %.1f ps" $hold_source]
puts $summary [format "setup before  %.1f ps" $setup_before]
puts $summary [format "hold before   %.1f ps" $hold_before]
puts $summary "cells swapped [dict size $swapped], $fastest_count of $cell_count cells $fastest (limit $fastest_limit)"
puts $summary [format "setup after   %.1f ps" [worst max]]
puts $summary [format "hold after    %.1f ps" [worst min]]
puts $summary "slew pins     $slew_before before, $slew_after after, $slew_swapped drivers swapped"
puts $summary "vt            [expr {[clock seconds] - $started}] s"
close $summary
utl::info FLW 92 "vt: [expr {[clock seconds] - $started}] s"
