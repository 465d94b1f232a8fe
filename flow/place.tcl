# ===========================================================================
# place.tcl : global placement, repair and legalization
# ===========================================================================

source flow/load.tcl
source flow/port_buffers.tcl
load_design 4_1_scan.odb
read_constraints

# Scan enable is left free here, or repair would skip its net as a constant
# and leave every scan flop on one unbuffered wire.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

set_wire_estimates
set_routing_resources
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over an input whose only load is already a buffer,
# as the reset's is, so such a port gets its own buffer here. Its pin
# stands over a level-1 bank, and the synthesised buffer in the channel
# would leave the net a horizontal run across the bank.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
            set buffered 1
        }
    }
    if {!$buffered && [llength [$net getITerms]] > 0} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] \
            port_buffer_[$net getName]]
        set output [odb::dbNet_create $block port_buffer_net_[$net getName]]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        utl::info FLW 7 "port buffer added on [$net getName]"
    }
}
place_port_buffers

# ---------------------------------------------------------------------------
# Plain channel buffers
# ---------------------------------------------------------------------------

# The plain channel between the level-2 and adjacency stacks opens only to
# the south, and nothing but M5 crosses the stacks. Every SRAM input net in
# it is therefore driven by a buffer fixed in the rows straight below the
# channel, so that the placer pulls its driver towards that strip and the
# router takes the net through it, not across the level-2 stack. Repair
# leaves these nets alone, because no buffer it adds would fit in the channel.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] < $die_top} {
        set channel $box
    }
}

set stacks {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box xMax] == [$channel xMin] || [$box xMin] == [$channel xMax])} {
        lappend stacks $inst
    }
}

set channel_nets {}
foreach inst $stacks {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$net getBTerms]] == 0 && $net ni $channel_nets} {
            lappend channel_nets $net
        }
    }
}

# Free sites in the rows below the channel, top row first
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set buffer_width [$buffer_master getWidth]
set slots {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [$channel yMin] || [$box xMax] < [$channel xMax] || [$box xMin] > [$channel xMin]} {
        continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst isPlaced] && [$cell yMin] == [$box yMin] && [$cell xMax] > [$channel xMin] && [$cell xMin] < [$channel xMax]} {
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
    }
    set x [expr {[$box xMin] + (([$channel xMin] - [$box xMin] + $site - 1) / $site) * $site}]
    while {$x + $buffer_width <= [$channel xMax]} {
        set clear 1
        foreach span $taken {
            if {$x < [lindex $span 1] + $site && $x + $buffer_width + $site > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots [list [$box yMin] $x [$row getOrient]]
            set x [expr {$x + $buffer_width + $site}]
        } else {
            set x [expr {$x + $site}]
        }
    }
}
set slots [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $slots]]
if {[llength $slots] < [llength $channel_nets]} {
    utl::error FLW 4 "[llength $channel_nets] plain channel nets but [llength $slots] buffer sites below it"
}

set count 0
foreach net $channel_nets slot [lrange $slots 0 [expr {[llength $channel_nets] - 1}]] {
    set buffer [odb::dbInst_create $block $buffer_master channel_buffer_$count]
    set output [odb::dbNet_create $block channel_buffer_net_$count]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $stacks} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign $slot y x orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    incr count
}
set_dont_touch [get_nets channel_buffer_net_*]
utl::info FLW 5 "placed $count plain channel buffers below the channel"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
write_db $::env(BUILD_DIR)/4_2_global.odb

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

release_port_buffers
estimate_parasitics -placement
repair_design

# Repair does not see the SRAMs, and can put one buffer at the top of a
# level-1 channel for loads in both channels, whose net then has no way
# round the banks between them. Such a buffer is moved straight down to the
# first row below the banks, so that its net branches there.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [[$block getCoreArea] yMax]} {
        lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
}
set banks [lsort -integer -index 0 $banks]
set bank_bottom [lindex [lsort -integer -index 2 $banks] 0 2]
set logic_channels {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    if {[lindex $east 0] - [lindex $west 1] > [ord::microns_to_dbu 1.0]} {
        lappend logic_channels [list [lindex $west 1] [lindex $east 0]]
    }
}

proc logic_channel_of {x y} {
    if {$y < $::bank_bottom} {
        return -1
    }
    foreach channel $::logic_channels {
        if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
            return [lsearch $::logic_channels $channel]
        }
    }
    return -1
}

set row_below 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top <= $bank_bottom && $top > $row_below} {
        set row_below $top
        set row_below_y [[$row getBBox] yMin]
        set row_below_orient [$row getOrient]
    }
}

set moved {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set home [logic_channel_of $x $y]
    if {$home < 0} {
        continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set channels {}
    set below 0
    foreach iterm [$output getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {$load_y < $bank_bottom} {
            set below 1
        }
        lappend channels [logic_channel_of $load_x $load_y]
    }
    if {!$below && [llength [lsort -unique [lsearch -all -inline -not $channels -1]]] > 1} {
        $inst setOrient $row_below_orient
        $inst setLocation $x $row_below_y
        lappend moved $inst
    }
}
utl::info FLW 6 "moved [llength $moved] buffers out of the level-1 channels"

# A buffer whose loads stand in both level-1 channels drives one buffer at
# the foot of each, where its paths have time to spare. Alone, such a
# buffer below the banks drove both channels' write-data registers through
# up to 67 fF of wire, and their inputs saw up to 809 ps of slew at SS in
# run P9. On the bank select net, whose paths are the slice's longest, the
# extra stage cost 240 ps in run P10, so a buffer with less than 250 ps of
# slack on ideal clocks keeps its loads.
estimate_parasitics -placement
set channel_foot {}
foreach channel $logic_channels {
    set foot {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bank_bottom && [$box xMin] < [lindex $channel 1] && [$box xMax] > [lindex $channel 0]
            && ($foot eq "" || [$box yMin] < [lindex $foot 0])} {
            set foot [list [$box yMin] [$row getOrient]]
        }
    }
    lappend channel_foot $foot
}

set split_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set split 0
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set output [$output getNet]
    set groups [dict create]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set channel [logic_channel_of $load_x $load_y]
        if {$channel >= 0} {
            dict lappend groups $channel $iterm
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/Y]
    if {$pin eq "" || [get_property $pin slack_max] < 250} {
        continue
    }
    dict for {channel iterms} $groups {
        lassign [lindex $logic_channels $channel] low high
        lassign [lindex $channel_foot $channel] foot_y foot_orient
        set buffer [odb::dbInst_create $block $split_master channel_split_$split]
        set net [odb::dbNet_create $block channel_split_net_$split]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $net
        $buffer setOrient $foot_orient
        $buffer setLocation [expr {($low + $high - [$split_master getWidth]) / 2}] $foot_y
        $buffer setPlacementStatus PLACED
        incr split
    }
}
utl::info FLW 9 "added $split buffers at the foot of the level-1 channels"

# A cell that the placer left in one level-1 channel while most of what it
# connects to in the channels stands in the other one is moved across, at
# the same height. Left there, a write-copy flop's output net and its gated
# clock both had to cross the banks, which no layer can do. A large net,
# such as a gated clock, counts once, for the channel that holds most of
# its pins.
proc channel_votes {inst} {
    set votes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        set channels {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] other_x other_y
                set channel [logic_channel_of $other_x $other_y]
                if {$channel >= 0} {
                    lappend channels $channel
                }
            }
        }
        if {[llength [$net getITerms]] <= 16} {
            lappend votes {*}$channels
        } elseif {[llength $channels]} {
            set counts {}
            foreach channel $channels {
                dict incr counts $channel
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            lappend votes $best $best
        }
    }
    return $votes
}

set crossed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set home [logic_channel_of $x $y]
    if {$home < 0} {
        continue
    }
    set counts {}
    foreach vote [channel_votes $inst] {
        dict incr counts $vote
    }
    set own [expr {[dict exists $counts $home] ? [dict get $counts $home] : 0}]
    foreach {channel count} $counts {
        if {$channel != $home && $count > $own} {
            lassign [lindex $logic_channels $channel] low high
            $inst setLocation [expr {min(max($x, $low), $high - [$master getWidth])}] $y
            incr crossed
            break
        }
    }
}
utl::info FLW 8 "moved $crossed cells into the level-1 channel of their loads"

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/4_place.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Ideal clocks at this stage, slow corner with the SDC's derates, in the
# functional mode again.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
set timing $report_dir/4_place_timing.rpt
file delete $timing
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 3 -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {check_setup -verbose}
} {
    tee -quiet -append -file $timing $command
}
set area $report_dir/4_place_area.rpt
file delete $area
tee -quiet -append -file $area report_design_area
report_cell_usage -file $area.cells
