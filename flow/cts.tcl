# ===========================================================================
# cts.tcl : slice clock tree, SRAM taps and repair at both corners
# ===========================================================================

source flow/load.tcl
source flow/corners.tcl
set started [clock seconds]
load_design_corners $::env(CTS_SOURCE)
read_constraints
set_wire_estimates
set_routing_resources
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

# The SRAM clock pins are taken off the clock net, so that the tree builder
# balances the registers alone. They are hung back on the tree below. The
# builder clusters clock gates like macros, 168 um wide by default, which
# left long wires to the gates once routed round the SRAMs.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_UM) -balance_levels \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_UM)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_arrivals [register_clock_pins] max] register_min register_mean register_max
set target [expr {$register_mean - $::env(SRAM_LEAD_PS)}]
utl::info FLW 21 [format "cts: registers at %.1f to %.1f ps, mean %.1f, SRAM target %.1f ps" \
    $register_min $register_max $register_mean $target]

# ---------------------------------------------------------------------------
# SRAM taps
# ---------------------------------------------------------------------------

# Tree buffers ahead of any clock gate, found from the clock port down
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL"
            && [$output getNet] ne "NULL"} {
            lappend taps $inst
            lappend nets [$output getNet]
        }
    }
}

# Each SRAM clock pin (25 fF) gets a driver in the nearest row that reaches
# within 3 um of it, which for the stacked banks is the row below the plain
# channel, because the channel opens only to the south. The driver is fed
# by a buffer beside one tree buffer, so that the tree net sees one more
# input and no long wire. The feed drives the long wire, up to 150 um, so it
# is the strong LVT buffer. A feed halfway to the driver put that wire on
# the tree net instead and made the latest registers 45 ps later.
proc nearest_site {x y width} {
    set margin [ord::microns_to_dbu 3.0]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin} {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
        set distance [expr {abs([$box yMin] - $y) + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left [$box yMin] [$row getOrient]]
        }
    }
    return [lrange $best 1 end]
}

# The driver's ground rail is joined to the straps only where a strap
# crosses its row. At the end of a level-1 channel the nearest ground strap
# lies over the halo, and the next one was 5 um away, which gave 0.54% of
# VSS drop at a driver in run P9. The driver is therefore centred on the
# nearest ground strap that crosses its row.
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(PDN_TOP_LAYER)} {
            lappend ground_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}

proc on_ground_strap {left bottom width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $bottom && $left >= [$box xMin] && $left + $width <= [$box xMax]} {
            set site [[$row getSite] getWidth]
            set best {}
            foreach strap $::ground_straps {
                lassign $strap x low high
                set start [expr {$x - $width / 2}]
                set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
                if {$low > $bottom || $high < [$box yMax] || $start < [$box xMin] || $start + $width > [$box xMax]} {
                    continue
                }
                if {$best eq "" || abs($start - $left) < abs($best - $left)} {
                    set best $start
                }
            }
            if {$best ne ""} {
                return $best
            }
        }
    }
    return $left
}

# The tree buffer is the one within reach of the driver whose output
# arrival plus the two buffers and their wires lands the SRAM nearest the
# target. That sum is guessed at first, and the choice is made again with
# the error that the first one measured.
set reach [ord::microns_to_dbu $::env(SRAM_TAP_REACH_UM)]
proc choose_tap {x y offset} {
    set best {}
    foreach tap $::taps {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $::reach} {
            continue
        }
        set microns [ord::dbu_to_microns $distance]
        set wire [expr {0.5 * 0.0193 * 0.172 * $microns * $microns}]
        set estimate [expr {[get_property [get_pins [$tap getName]/Y] arrival_max_rise] + $wire + $offset}]
        set cost [expr {abs($estimate - $::target)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $tap $estimate]
        }
    }
    if {$best eq ""} {
        utl::error FLW 24 "cts: no tree buffer within $::env(SRAM_TAP_REACH_UM) um of an SRAM driver"
    }
    return [lrange $best 1 2]
}

set driver_master [[ord::get_db] findMaster $::env(SRAM_DRIVER_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(SRAM_FEED_BUFFER)]
set branches {}
set count 0
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_site $x $y [$driver_master getWidth]] left bottom orient
    set left [on_ground_strap $left $bottom [$driver_master getWidth]]
    set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$count]
    $driver setOrient $orient
    $driver setLocation $left $bottom
    $driver setPlacementStatus PLACED
    set feed [odb::dbInst_create $block $feed_master sram_clock_feed_$count]
    set output [odb::dbNet_create $block sram_clock_$count]
    set middle [odb::dbNet_create $block sram_clock_feed_net_$count]
    $output setSigType CLOCK
    $middle setSigType CLOCK
    [$driver findITerm Y] connect $output
    $iterm connect $output
    [$feed findITerm Y] connect $middle
    [$driver findITerm A] connect $middle
    lappend branches [list $feed $driver $left $bottom $iterm]
    incr count
}

# The stacked banks' clock pins stand up to 86 um up the plain channel,
# which has no rows, and the feeds run from the trunk. Single-width wires
# gave those clock pins about 186 ps of slew at SS. The rule deck rejects a
# wire at an even multiple of the minimum width, so these nets take three
# times the width, with double spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M4 M5} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {3.0 * [$layer getWidth] / [$block getDbUnitsPerMicron]}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
}
create_ndr -name CLOCK_3W2S -width $widths -spacing $spacings
for {set index 0} {$index < $count} {incr index} {
    assign_ndr -ndr CLOCK_3W2S -net sram_clock_$index
    assign_ndr -ndr CLOCK_3W2S -net sram_clock_feed_net_$index
}

proc attach_feed {feed tap} {
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[$tap getFirstOutput] getNet]
    lassign [$tap getLocation] tap_x tap_y
    $feed setOrient [$tap getOrient]
    $feed setLocation $tap_x $tap_y
    $feed setPlacementStatus PLACED
}

# Each branch keeps the tap of the round that landed it nearest the target,
# because a new tap can move the other branches on a shared tree net.
set offsets [lrepeat $count 60.0]
set best [lrepeat $count {}]
for {set round 0} {$round < 3} {incr round} {
    set estimates {}
    set chosen {}
    foreach branch $branches offset $offsets {
        lassign $branch feed driver x y
        lassign [choose_tap $x $y $offset] tap estimate
        attach_feed $feed $tap
        lappend estimates $estimate
        lappend chosen $tap
    }
    estimate_parasitics -placement
    set corrected {}
    set index 0
    foreach branch $branches offset $offsets estimate $estimates tap $chosen {
        lassign $branch feed driver x y iterm
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        utl::info FLW 25 [format "cts: round %d, %s fed from %s, estimate %.1f, measured %.1f ps" \
            $round [$driver getName] [[[$feed findITerm A] getNet] getName] $estimate $arrival]
        lappend corrected [expr {$offset + $arrival - $estimate}]
        set error [expr {abs($arrival - $target)}]
        if {[lindex $best $index] eq "" || $error < [lindex $best $index 0]} {
            lset best $index [list $error $tap]
        }
        incr index
    }
    set offsets $corrected
}
foreach branch $branches choice $best {
    attach_feed [lindex $branch 0] [lindex $choice 1]
}
detailed_placement

# ---------------------------------------------------------------------------
# Clock routing rules
# ---------------------------------------------------------------------------

# The tree builder puts double spacing on the root net of every gated
# branch too. Below a gate a net serves one word's registers among the
# liveness read multiplexers, where those nets ran through most of the
# router's markers in run P7, so the rule stays only on the trunk ahead of
# the gates and on the SRAM branch.
set trunk_nets [list $clock_net]
foreach tap $taps {
    lappend trunk_nets [[$tap getFirstOutput] getNet]
}
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $trunk_nets $net] < 0
        && ![string match sram_clock* [$net getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 70 "cts: double spacing taken off $cleared nets below the clock gates"

# A long trunk net ahead of the gates gets the wide rule as well. The gate
# tree's level-1 net spans 400 um once routed, and in run P8 its far leaf
# came 146 ps after its driver at 441 ps of slew, where run P7's routing of
# the same net had put that leaf near the driver (27 ps). Repeaters on such
# nets instead spread the registers' arrivals from 78 to 181 ps in run P11.
set widened 0
set long_net [ord::microns_to_dbu 60.0]
foreach net $trunk_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $long_net} {
        $net setNonDefaultRule [$block findNonDefaultRule CLOCK_3W2S]
        incr widened
    }
}
utl::info FLW 78 "cts: wide rule on $widened long trunk nets"

# ---------------------------------------------------------------------------
# Tree held
# ---------------------------------------------------------------------------

# Later repairs would otherwise resize tree buffers and move the arrivals
# that the SRAM taps were chosen for.
global_connect
set held [hold_clock_tree $clock_net]
utl::info FLW 26 "cts: $held clock nets held against repair"

estimate_parasitics -placement
lassign [clock_arrivals [sram_clock_pins] max] sram_min sram_mean sram_max
lassign [clock_arrivals [register_clock_pins] max] register_min register_mean register_max
utl::info FLW 22 [format "cts: %d SRAM taps, SRAMs at %.1f to %.1f ps, mean %.1f, registers at %.1f to %.1f ps, mean %.1f" \
    $count $sram_min $sram_max $sram_mean $register_min $register_max $register_mean]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean arrival. Scan enable is left free, as in
# placement, so that the shift paths get hold repair too.
# Buffer removal is left out, because it took the reset's port buffer away
# and left its pin, over a level-1 bank, driving a cell in the channel.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
source flow/reports.tcl
write_stage_reports 5_cts
utl::info FLW 23 "cts: [expr {[clock seconds] - $started}] s"
