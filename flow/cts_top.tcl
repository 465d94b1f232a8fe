# ===========================================================================
# cts_top.tcl : top clock trees, latency matching and repair
# ===========================================================================

source flow/load.tcl
set started [clock seconds]
load_design $::env(CTS_INPUT)
read_constraints
set_wire_estimates
set_routing_resources
set_dont_use $::env(DONT_USE_CELLS)

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# The legalizer takes a slice's whole outline as occupied, pocket included,
# so the slice master is shrunk to one site around each run, as in
# placement. No row lies under a slice's solid part.
proc legalize {{command detailed_placement}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SLICE_MASTER)]
    set size [list [$master getWidth] [$master getHeight]]
    set site [[lindex [$block getRows] 0] getSite]
    foreach {width height} [list [$site getWidth] [$site getHeight] {*}$size] {
        $master setWidth $width
        $master setHeight $height
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $master} {
                # A move refreshes the instance's cached outline.
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + 1}] $y
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
            }
        }
        if {$width == [$site getWidth]} {
            set failed [catch {uplevel #0 $command} message]
        }
    }
    if {$failed} {
        error $message
    }
}

# ---------------------------------------------------------------------------
# Gate copies
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::env(SLICE_MASTER)} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box xMax]]
    }
}
set keepout_size [expr {round($::env(KEEPOUT_UM) * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == $keepout_size && [$box getDY] == $keepout_size} {
        lappend obstacles [list [$box xMin] [$box xMax]]
    }
}

proc obstacle_between {low high} {
    foreach span $::obstacles {
        if {[lindex $span 0] >= $low && [lindex $span 1] <= $high} {
            return 1
        }
    }
    return 0
}

set diameter [expr {round($::env(CTS_CLUSTER_UM) * $dbu)}]

# The placer spreads a gate's registers along the strip among their data
# logic. The liveness master's words lay over up to 190 um and across the
# east master pair, and the trees below their gates reached 487 ps of clock
# slew and 729 ps of insertion after routing (run T26). Each gate whose
# registers span an obstacle or more than the cluster diameter is copied
# for every further run of its registers along x. A copy takes the gate's
# clock, enable and test enable, so its registers see the same gated clock.
set gate_copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} {
        continue
    }
    set output [$inst findITerm $::env(CLOCK_GATE_OUTPUT)]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set runs {}
    set run {}
    foreach load [lsort -integer -index 0 $loads] {
        if {[llength $run] > 0 && ([lindex $load 0] - [lindex $run 0 0] > $diameter
            || [obstacle_between [lindex $run end 0] [lindex $load 0]])} {
            lappend runs $run
            set run {}
        }
        lappend run $load
    }
    lappend runs $run
    foreach run [lrange $runs 1 end] {
        incr gate_copies
        set copy [odb::dbInst_create $block $master gate_copy_$gate_copies]
        set copy_net [odb::dbNet_create $block gate_copy_net_$gate_copies]
        $copy_net setSigType CLOCK
        foreach iterm [$inst getITerms] {
            set pin [$copy findITerm [[$iterm getMTerm] getName]]
            if {$iterm eq $output} {
                $pin connect $copy_net
            } elseif {[$iterm getNet] ne "NULL"} {
                $pin connect [$iterm getNet]
            }
        }
        foreach load $run {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [lindex $run 0 0] [lindex $run 0 1]
        $copy setPlacementStatus PLACED
    }
}
utl::info FLW 110 "cts: $gate_copies clock gate copies for further runs of their registers"

# ---------------------------------------------------------------------------
# H-tree
# ---------------------------------------------------------------------------

source flow/htree_top.tcl
set_dont_touch [get_nets {htree_trunk htree_branch_* htree_tap*}]
legalize

# ---------------------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------------------

# The band's register and gate branches, every gated clock below a gate and
# the register port's clock. The H-tree nets stay off the list, so they
# are not buffered again.
set local_nets {}
dict for {key members} $groups {
    lassign [split $key ,] index kind
    if {$kind eq "sram"} {
        continue
    }
    lappend local_nets band_${kind}${index}_clk
    if {$kind eq "gate"} {
        foreach iterm $members {
            lappend local_nets [[[[$iterm getInst] findITerm $::env(CLOCK_GATE_OUTPUT)] getNet] getName]
        }
    }
}
lappend local_nets [[[$block findBTerm $::env(REGISTER_CLOCK_PORT)] getNet] getName]

# The local trees get no routing rule. With one on every root net, the
# global router of run T6 took them off one at a time under congestion and
# began its overflow rounds again after each, for over three hours.
set cts_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
                      -sink_clustering_enable -sink_clustering_size $::env(CTS_FANOUT) \
                      -sink_clustering_max_diameter $::env(CTS_CLUSTER_UM) -balance_levels \
                      -dont_use_dummy_load -apply_ndr none]
clock_tree_synthesis -clk_nets [join $local_nets " "] {*}$cts_options

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The tree builder clones a gate whose registers lie in two places and
# leaves the clone's net without a tree. A second run stops on its own
# characterization (CTS-0065), so each such net is split by location
# into groups of at most CTS_FANOUT registers, one buffer a group.
foreach net [$block getNets] {
    if {![string match clonenet* [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $::env(CTS_FANOUT)} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups_count [expr {([llength $loads] + $::env(CTS_FANOUT) - 1) / $::env(CTS_FANOUT)}]
    set size [expr {([llength $loads] + $groups_count - 1) / $groups_count}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set location [list [expr {$sum_x / double([llength $group]) / $dbu}] \
                           [expr {$sum_y / double([llength $group]) / $dbu}]]
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [$net getName] \
            -load_pins [lmap load $group {get_pins [pin_name [lindex $load 2]]}] -location $location \
            -buffer_name clone_tree -net_name clone_tree
    }
    utl::info FLW 66 "cts: [$net getName] split into $groups_count groups"
}

# A leaf buffer whose registers lie on both sides of a master or the
# keep-out is legalized beside the obstacle, and its net crosses it on M6
# alone. Such leaves reached 478 ps of clock-pin slew after routing (run
# T19). Each leaf net whose registers span an obstacle or more than the
# cluster diameter is split into runs along x, cut at every obstacle, with
# a driver of its own among each run's registers.
set leaf_splits 0
set clone_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set loads {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [$master isBlock]} {
                set plain 0
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || !$plain || [llength $loads] < 2} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set low [lindex $loads 0 0]
    set high [lindex $loads end 0]
    if {$high - $low <= $diameter && ![obstacle_between $low $high]} {
        continue
    }
    set runs {}
    set run {}
    foreach load $loads {
        if {[llength $run] > 0 && ([lindex $load 0] - [lindex $run 0 0] > $diameter
            || [obstacle_between [lindex $run end 0] [lindex $load 0]])} {
            lappend runs $run
            set run {}
        }
        lappend run $load
    }
    lappend runs $run
    if {[llength $runs] < 2} {
        continue
    }
    # A buffer's runs are driven by copies of it from its own input net, so
    # every register keeps the same number of levels. A gate's runs get a
    # buffer each below it.
    set clone [expr {[[$driver getMaster] getName] in [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]}]
    set source_net ""
    if {$clone} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set source_net [$iterm getNet]
            }
        }
    }
    foreach run $runs {
        set sum_x 0
        set sum_y 0
        foreach load $run {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        set x [expr {$sum_x / [llength $run]}]
        set y [expr {$sum_y / [llength $run]}]
        if {!$clone} {
            insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [$net getName] \
                -load_pins [lmap load $run {get_pins [pin_name [lindex $load 2]]}] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name leaf_run -net_name leaf_run
            continue
        }
        if {$run eq [lindex $runs 0]} {
            set copy $driver
        } else {
            incr clone_count
            set copy [odb::dbInst_create $block [$driver getMaster] leaf_copy_$clone_count]
            set copy_net [odb::dbNet_create $block leaf_copy_net_$clone_count]
            $copy_net setSigType CLOCK
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $source_net
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $copy_net
                }
            }
            foreach load $run {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    incr leaf_splits
}
utl::info FLW 67 "cts: $leaf_splits leaf nets split into runs at obstacles and the cluster diameter"

# Registers of one gate lie up to 200 um apart in the band, and the tree
# builder leaves long leaf wires to them. Those wires get repeaters. The
# H-tree nets are dont_touch, so a trunk longer than the repair's limit
# stops the stage (RSZ-3006) instead of being buffered again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
legalize

# The tree builder sets some leaf buffers inside a master, and the legalizer
# moves them to the far side of it. One leaf net of u_slice2's exit
# latches crossed the east master pair from 60 um away, and the latches
# saw 378 ps of clock slew and 617 ps of insertion after routing (run T34).
# A leaf buffer that stands an obstacle or half the cluster diameter from
# the middle of its registers goes back there.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        continue
    }
    set driver [$output getInst]
    if {[[$driver getMaster] getName] ni $::env(CTS_BUFFERS)} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            set loads 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {$loads == 0} {
        continue
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $diameter / 2
        && ![obstacle_between [expr {min($x, $driver_x)}] [expr {max($x, $driver_x)}]]} {
        continue
    }
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
    incr moved
}
legalize
utl::info FLW 113 "cts: $moved leaf buffers moved back among their registers"

# ---------------------------------------------------------------------------
# Latency matching
# ---------------------------------------------------------------------------

# The tree builder takes no latency target, so each branch below a band
# root gets a chain of buffers in front of it: registers reach the slice's
# insertion from its clock pin, SRAM clock pins come the SRAM lead earlier.
# A gate branch's chain follows its latest gate, and every other gate gets
# a chain of its own for the rest.
set_propagated_clock [all_clocks]

# Clock pins below a net, through buffers, as {registers srams gates}.
proc sinks_below {net} {
    set registers {}
    set srams {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend srams $iterm
        } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} {
            lappend gates $inst
        } elseif {[$master isSequential]} {
            lappend registers $iterm
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [sinks_below [$output getNet]] more_registers more_srams more_gates
                    lappend registers {*}$more_registers
                    lappend srams {*}$more_srams
                    lappend gates {*}$more_gates
                }
            }
        }
    }
    return [list $registers $srams $gates]
}

proc arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    sta::find_timing_cmd 0
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        utl::error FLW 60 "cts: no clock arrival at $name"
    }
    return [expr {$latest * 1e12}]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival [pin_name $iterm]]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set chain_count 0
proc delay_pin {name count} {
    set pin [get_pins $name]
    lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $::env(DELAY_CELL) -load_pins $pin -location $location \
            -buffer_name band_delay -net_name band_delay
        incr ::chain_count
    }
}

proc rounded_steps {shift step} {
    return [expr {max(0, int(floor($shift / $step + 0.5)))}]
}

# Branches below each band root, taken once, before any chain goes in.
set branches {}
foreach index {0 1 2 3} {
    foreach iterm [[$block findNet band_head$index] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        lassign [sinks_below [[$driver findITerm Y] getNet]] registers srams gates
        set gated {}
        foreach gate $gates {
            dict set gated [$gate getName] \
                [lindex [sinks_below [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]] 0]
        }
        dict set branches $index [$driver getName] [list $registers $srams $gated]
    }
}

# The step starts high, so that the first round never overshoots, and
# comes down to the chain's own stage delay, measured on the register
# branches, for the rounds that trim.
set step [expr {$::env(DELAY_STEP_PS) * 1.25}]
set chains {}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    if {$round == 2 && [dict size $chains] > 0} {
        set total 0.0
        set stages 0
        dict for {driver chain} $chains {
            lassign $chain start count
            set total [expr {$total + [arrival $driver/A] - $start}]
            incr stages $count
        }
        set step [expr {$total / $stages}]
    }
    set added 0
    dict for {index drivers} $branches {
        set target [expr {[arrival u_slice$index/$::env(CLOCK_PORT)] + $::env(SLICE_INSERTION_PS)}]

        # Register branch
        set reference $target
        dict for {driver sinks} $drivers {
            lassign $sinks registers srams gated
            if {[dict size $gated] > 0 || [llength $srams] > 0 || [llength $registers] == 0} {
                continue
            }
            set start [arrival $driver/A]
            set count [rounded_steps [expr {$target - [mean_arrival $registers]}] $step]
            delay_pin $driver/A $count
            incr added $count
            if {$round == 1 && $count > 0} {
                dict set chains $driver [list $start $count]
            }
            set reference [mean_arrival $registers]
        }

        # Gate and SRAM branches
        # A chain moves its branch in whole stages of about 19 ps, so the
        # register branch can end half a stage from the slice's insertion.
        # The gated registers are matched to the register branch as built,
        # because 139 of the band's 300 worst paths in run T54 launched from
        # a register branch and ended below a gate of the same column.
        dict for {driver sinks} $drivers {
            lassign $sinks registers srams gated
            if {[dict size $gated] > 0} {
                set shifts {}
                dict for {gate loads} $gated {
                    dict set shifts $gate [expr {$reference - [mean_arrival $loads]}]
                }
                set common [rounded_steps [tcl::mathfunc::min {*}[dict values $shifts]] $step]
                delay_pin $driver/A $common
                incr added $common
                dict for {gate shift} $shifts {
                    set count [rounded_steps [expr {$shift - $common * $step}] $step]
                    delay_pin $gate/CLK $count
                    incr added $count
                }
            } elseif {[llength $srams] > 0} {
                set count [rounded_steps [expr {$target - $::env(SRAM_LEAD_PS) - [mean_arrival $srams]}] $step]
                delay_pin $driver/A $count
                incr added $count
            }
        }
    }
    utl::info FLW 61 "cts: latency round $round, $added delay buffers at a step of [format %.1f $step] ps"
    if {$added == 0} {
        break
    }
    legalize
    if {$round == 1} {
        set step $::env(DELAY_STEP_PS)
    }
}
utl::info FLW 62 "cts: $chain_count delay buffers in all"

# ---------------------------------------------------------------------------
# SRAM taps
# ---------------------------------------------------------------------------

# The band SRAMs' clock pins stand at the top of their gaps and channels,
# 46 to 100 um from the leaf, and the branch buffer there reached 511 ps
# of slew and 227 ps of wire delay at their pins after routing, so the
# SRAMs were clocked 170 ps late and held -153 ps at FF (run T34). Each
# SRAM clock pin gets a driver in the nearest row instead, fed by a buffer
# beside an ungated band tree buffer whose arrival lands the pin the SRAM
# lead ahead of its column's registers. The leaf's SRAM branch and its
# delay chain are then taken out.
proc nearest_site {x y width} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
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

# Leaf branches and the delay chains in front of them
proc remove_below {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
            remove_below [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

set sram_pins {}
foreach index {0 1 2 3} {
    set branch [$block findInst band_sram$index]
    if {$branch eq "NULL"} {
        continue
    }
    foreach iterm [lindex [sinks_below [[$branch findITerm Y] getNet]] 1] {
        lappend sram_pins [list $index $iterm]
        $iterm disconnect
    }
    set net [[$branch findITerm A] getNet]
    remove_below [[$branch findITerm Y] getNet]
    odb::dbInst_destroy $branch
    while {[$net getName] ne "band_head$index"} {
        set chain [[$net getFirstOutput] getInst]
        set upstream [[$chain findITerm A] getNet]
        odb::dbInst_destroy $chain
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Buffers of the band trees ahead of any clock gate
set taps {}
set nets {}
foreach index {0 1 2 3} {
    lappend nets [$block findNet band_head$index]
}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend taps $inst
            lappend nets [$output getNet]
        }
    }
}

# A tap's distance costs 0.3 ps a micron on top of the estimate, because
# band clock nets were routed at two to three times their placement
# length (run T34) and a long feed crosses the master pairs.
set reach [expr {round($::env(SRAM_TAP_REACH_UM) * $dbu)}]
proc choose_tap {x y target offset} {
    set best {}
    foreach tap $::taps {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $::reach} {
            continue
        }
        set estimate [expr {[arrival [$tap getName]/Y] + $offset}]
        set cost [expr {abs($estimate - $target) + 0.3 * $distance / $::dbu}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $tap]
        }
    }
    if {$best eq ""} {
        utl::error FLW 111 "cts: no band tree buffer within $::env(SRAM_TAP_REACH_UM) um of an SRAM driver"
    }
    return [lindex $best 1]
}

proc attach_feed {feed tap} {
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[$tap getFirstOutput] getNet]
    lassign [$tap getLocation] tap_x tap_y
    $feed setLocation $tap_x $tap_y
    $feed setPlacementStatus PLACED
}

# Drivers and feeds
estimate_parasitics -placement
set driver_master [[ord::get_db] findMaster $::env(SRAM_DRIVER_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(SRAM_FEED_BUFFER)]
set sram_taps {}
set sram_count 0
foreach pin $sram_pins {
    lassign $pin index iterm
    set target [expr {[arrival u_slice$index/$::env(CLOCK_PORT)] + $::env(SLICE_INSERTION_PS)
                      - $::env(SRAM_LEAD_PS)}]
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_site $x $y [$driver_master getWidth]] left bottom orient
    set driver [odb::dbInst_create $block $driver_master band_sram_driver_$sram_count]
    $driver setOrient $orient
    $driver setLocation $left $bottom
    $driver setPlacementStatus PLACED
    set feed [odb::dbInst_create $block $feed_master band_sram_feed_$sram_count]
    set output [odb::dbNet_create $block band_sram_clock_$sram_count]
    set middle [odb::dbNet_create $block band_sram_feed_net_$sram_count]
    $output setSigType CLOCK
    $middle setSigType CLOCK
    $iterm connect $output
    [$driver findITerm Y] connect $output
    [$feed findITerm Y] connect $middle
    [$driver findITerm A] connect $middle
    attach_feed $feed [choose_tap $left $bottom $target 40.0]
    lappend sram_taps [list $feed $driver $iterm $target]
    incr sram_count
}

# The first choice guessed the feed, driver and wires at 40 ps. Each tap
# is chosen again with the offset that it measured, and what is left of
# the lead is made up by delay buffers in front of the feed.
estimate_parasitics -placement
foreach entry $sram_taps {
    lassign $entry feed driver iterm target
    set tap_net [[$feed findITerm A] getNet]
    set tap_arrival [arrival [[[$tap_net getFirstOutput] getInst] getName]/Y]
    set offset [expr {[arrival [pin_name $iterm]] - $tap_arrival}]
    lassign [$driver getLocation] x y
    attach_feed $feed [choose_tap $x $y $target $offset]
}
estimate_parasitics -placement
set sram_delays 0
foreach entry $sram_taps {
    lassign $entry feed driver iterm target
    set count [rounded_steps [expr {$target - [arrival [pin_name $iterm]]}] $::env(DELAY_STEP_PS)]
    delay_pin [$feed getName]/A $count
    incr sram_delays $count
}
legalize
utl::info FLW 112 "cts: $sram_count SRAM clock drivers, $sram_delays delay buffers in front of their feeds"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

set failures {}
if {[catch {legalize {tee -quiet -file $::report_dir/5_cts_check.rpt {check_placement -verbose}}} message]} {
    lappend failures "check_placement: $message"
}
write_db $::env(BUILD_DIR)/5_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set clock_report $report_dir/5_cts_clock.rpt
set stream [open $clock_report w]
puts $stream "Clock arrivals at the slow corner with placement parasitics (ps)\n"
puts $stream [format "%-6s %8s %10s %10s %10s %8s %10s %10s %10s" leaf tap reg_mean reg_min reg_max skew \
    ungated gated sram_mean]
dict for {index drivers} $branches {
    set pins {}
    set srams {}
    set ungated {}
    set gated_pins {}
    dict for {driver sinks} $drivers {
        lassign $sinks registers more_srams gated
        lappend pins {*}$registers {*}[concat {*}[dict values $gated]]
        lappend ungated {*}$registers
        lappend gated_pins {*}[concat {*}[dict values $gated]]
        lappend srams {*}$more_srams
    }
    set means {}
    foreach group [list $ungated $gated_pins] {
        lappend means [expr {[llength $group] > 0 ? [format %.1f [mean_arrival $group]] : "-"}]
    }
    set times [lmap iterm $pins {arrival [pin_name $iterm]}]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set sram -
    if {[llength $srams] > 0} {
        set sram [format %.1f [mean_arrival $srams]]
    }
    puts $stream [format "%-6s %8.1f %10.1f %10.1f %10.1f %8.1f %10s %10s %10s" $index \
        [arrival u_slice$index/$::env(CLOCK_PORT)] [expr {$sum / [llength $times]}] $low $high \
        [expr {$high - $low}] {*}$means $sram]
}
close $stream
file delete $report_dir/5_cts_timing.rpt
foreach command {
    {report_clock_skew}
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    tee -quiet -append -file $report_dir/5_cts_timing.rpt $command
}
report_cell_usage -file $report_dir/5_cts_cells.rpt
utl::info FLW 63 "cts: [expr {[clock seconds] - $started}] s"

if {[llength $failures] > 0} {
    utl::error FLW 64 "cts: [join $failures {; }]"
}
