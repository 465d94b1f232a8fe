# ===========================================================================
# htree_top.tcl : clock H-tree and band branch roots of the top
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Objects by query
# ---------------------------------------------------------------------------

set clock_port [$block findBTerm $::env(CLOCK_PORT)]
if {$clock_port eq "NULL"} {
    utl::error FLW 40 "htree: no port $::env(CLOCK_PORT)"
}
set clock_net [$clock_port getNet]
set port_box  [[lindex [$clock_port getBPins] 0] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set slice_master [[ord::get_db] findMaster $::env(SLICE_MASTER)]
set slices {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
if {[llength $slices] != 4} {
    utl::error FLW 41 "htree: expected 4 slices of $::env(SLICE_MASTER), found [llength $slices]"
}

# Each leaf stands over its slice's clock pin.
set slice_top 0
set leaf_x {}
foreach slice $slices {
    set pin [$slice findITerm $::env(CLOCK_PORT)]
    set box [$pin getBBox]
    lappend leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set slice_top [expr {max($slice_top, [[$slice getBBox] yMax])}]
}
set node_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] \
                 [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]
set axis [expr {([lindex $node_x 0] + [lindex $node_x 1]) / 2}]
if {abs($axis - $port_x) > 2 * $dbu} {
    utl::warn FLW 42 "htree: $::env(CLOCK_PORT) pin at [microns $port_x] um, tree axis at [microns $axis] um"
}

# The strip's lowest row carries the tree, just above the slices' pins.
set strip_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $slice_top} {
        lappend strip_rows $row
    }
}
if {[llength $strip_rows] == 0} {
    utl::error FLW 43 "htree: no rows above the slices"
}
set tree_y [tcl::mathfunc::min {*}[lmap row $strip_rows {[$row getBBox] yMin}]]

# The keep-out is the hard blockage on the trunk between the two nodes.
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMin] > $tree_y || [$box yMax] < $tree_y} {
        continue
    }
    if {[$box xMax] > [lindex $node_x 0] && [$box xMin] < [lindex $node_x 1]} {
        if {$keepout ne ""} {
            utl::error FLW 44 "htree: more than one blockage on the trunk"
        }
        set keepout $box
    }
}
if {$keepout eq ""} {
    utl::error FLW 45 "htree: no keep-out on the trunk"
}

# ---------------------------------------------------------------------------
# Buffer placement
# ---------------------------------------------------------------------------

# East cells are mirrored, so that their pins mirror the west's about the
# axis and both halves of the tree have the same wire lengths.
proc place_buffer {name cell x east} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    set output [$master findMTerm Y]
    set offset [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2}]
    foreach row $::strip_rows {
        set box [$row getBBox]
        if {[$box yMin] != $::tree_y} {
            continue
        }
        set site [[$row getSite] getWidth]
        set orient [$row getOrient]
        if {$east} {
            set orient [dict get {R0 MY MX R180} $orient]
            set origin [expr {$x - ([$master getWidth] - $offset)}]
        } else {
            set origin [expr {$x - $offset}]
        }
        set origin [expr {[$box xMin] + round(double($origin - [$box xMin]) / $site) * $site}]
        if {$origin >= [$box xMin] && $origin + [$master getWidth] <= [$box xMax]} {
            $inst setOrient $orient
            $inst setLocation $origin [$box yMin]

            # The pin's shapes are not centred on its bounding box.
            lassign [[$inst findITerm Y] getAvgXY] found pin_x pin_y
            set origin [expr {$origin + round(double($x - $pin_x) / $site) * $site}]
            $inst setLocation $origin [$box yMin]
            $inst setPlacementStatus FIRM
            return $inst
        }
    }
    utl::error FLW 46 "htree: no row for $name at [microns $x] um"
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc create_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

set sinks [$clock_net getITerms]

set root  [place_buffer htree_root $::env(HTREE_ROOT_CELL) $axis 0]
set trunk [create_clock_net htree_trunk]
connect $root A $clock_net
connect $root Y $trunk

set nodes {}
set branches {}
foreach side {west east} x $node_x east {0 1} {
    set node [place_buffer htree_$side $::env(HTREE_NODE_CELL) $x $east]
    set branch [create_clock_net htree_branch_$side]
    connect $node A $trunk
    connect $node Y $branch
    lappend nodes $node
    lappend branches $branch
}

set leaves {}
set taps {}
foreach slice $slices x $leaf_x index {0 1 2 3} {
    set east [expr {$x > $axis}]
    set leaf [place_buffer htree_leaf$index $::env(HTREE_LEAF_CELL) $x $east]
    set tap [create_clock_net htree_tap$index]
    connect $leaf A [lindex $branches [expr {$index / 2}]]
    connect $leaf Y $tap
    [$slice findITerm $::env(CLOCK_PORT)] disconnect
    connect $slice $::env(CLOCK_PORT) $tap
    lappend leaves $leaf
    lappend taps $tap
}

# ---------------------------------------------------------------------------
# Band branch roots
# ---------------------------------------------------------------------------

# Every leaf drives its slice's pin and one band root. Below the band root
# the sinks above that slice split into three branches, registers, clock
# gates and SRAMs, which the local tree stage builds and times apart.
set bounds [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] $axis \
                 [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]

proc column {x} {
    set index 0
    foreach bound $::bounds {
        if {$x >= $bound} {
            incr index
        }
    }
    return $index
}

# A clock gate is moved onto the register nearest its registers' centre,
# and legalized with the tree. The placer had left the broadcast stage's
# gate 131 um from the centre of its registers, and the tree below it gave
# leaf 2 662 ps of insertion. A gate in the middle also keeps its own clock
# pin late, which the enable's setup needs.
set gates_moved 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach load [[[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [$load getInst]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    set nearest [lindex [lsort -real -index 0 [lmap load $loads {
        set box [$load getBBox]
        list [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $center_x,
                          ([$box yMin] + [$box yMax]) / 2.0 - $center_y)}] $load
    }]] 0 1]
    $inst setLocation {*}[$nearest getLocation]
    $inst setPlacementStatus PLACED
    incr gates_moved
}
utl::info FLW 54 "htree: $gates_moved clock gates moved among their registers"

set groups {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$master eq $slice_master} {
        continue
    }
    set box [$inst getBBox]
    set index [column [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} {
        set kind gate
    } else {
        set kind register
    }
    dict lappend groups $index,$kind $iterm
}

foreach leaf $leaves tap $taps index {0 1 2 3} {
    lassign [$leaf getLocation] x y
    set band_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BAND_ROOT_CELL)] band_root$index]
    $band_root setLocation [expr {$x + [[$leaf getMaster] getWidth]}] $y
    $band_root setPlacementStatus PLACED
    set head [create_clock_net band_head$index]
    connect $band_root A $tap
    connect $band_root Y $head

    foreach kind {register gate sram} {
        if {![dict exists $groups $index,$kind]} {
            continue
        }
        set members [dict get $groups $index,$kind]
        set count [llength $members]
        set name band_${kind}$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BAND_BRANCH_CELL)] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [create_clock_net ${name}_clk]
        connect $buffer A $head
        connect $buffer Y $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        utl::info FLW 47 [format "htree: %-14s %4d sinks" $name $count]
    }
}

# ---------------------------------------------------------------------------
# Non-default rule
# ---------------------------------------------------------------------------

# The rule deck rejects a wire at an even multiple of the minimum width,
# so the tree takes three times the width, with double spacing.
set widths {}
set spacings {}
foreach name $::env(HTREE_LAYERS) {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {3.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name HTREE_3W2S -width $widths -spacing $spacings
foreach net [concat [list $trunk] $branches $taps] {
    assign_ndr -ndr HTREE_3W2S -net [$net getName]
}

# ---------------------------------------------------------------------------
# Routes and guides
# ---------------------------------------------------------------------------

# A net's path as corner points, from its driver's output pin. The level-1
# branch on the keep-out's side drops on the lower layer below it, passes
# under it on the upper one and returns; the other branch takes the mirror
# image of that detour over its own slice.
proc pin_point {inst pin} {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    return [list $x $y]
}

set clearance [expr {round($::env(HTREE_CLEARANCE_UM) * $dbu)}]
set detour_y  [expr {[$keepout yMin] - $clearance}]
set detour_x  [list [expr {[$keepout xMin] - $clearance}] [expr {[$keepout xMax] + $clearance}]]
set keepout_west [expr {[$keepout xMax] < $axis}]
set mirrored_x [lmap x $detour_x {expr {2 * $axis - $x}}]
if {$keepout_west} {
    set west_x $detour_x
    set east_x [lsort -integer $mirrored_x]
} else {
    set west_x [lsort -integer $mirrored_x]
    set east_x $detour_x
}

lassign [pin_point $root Y] root_x root_y
set paths {}
foreach side {west east} node $nodes {
    lassign [pin_point $node A] end_x end_y
    lassign [expr {$side eq "west" ? $west_x : $east_x}] low high
    if {$side eq "west"} {
        set near $high
        set far $low
    } else {
        set near $low
        set far $high
    }
    dict lappend paths htree_trunk [list $root_x $root_y $near $root_y $near $detour_y \
                                         $far $detour_y $far $end_y $end_x $end_y]
}
foreach side {west east} node $nodes {
    lassign [pin_point $node Y] start_x start_y
    foreach leaf [lrange $leaves [expr {$side eq "west" ? 0 : 2}] [expr {$side eq "west" ? 1 : 3}]] {
        lassign [pin_point $leaf A] end_x end_y
        dict lappend paths htree_branch_$side [list $start_x $start_y $end_x $end_y]
    }
}

proc path_length {points} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} {
            break
        }
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Horizontal runs take the lower layer and vertical runs the upper one,
# each guide a band of one gcell around the run. Pin ends get a guide on
# every layer down to the cell pins, where the router drops its vias.
set guide_file $::env(BUILD_DIR)/htree.guide
set stream [open $guide_file w]
lassign $::env(HTREE_LAYERS) horizontal vertical
set half [expr {round($::env(HTREE_GUIDE_UM) * $dbu / 2)}]
dict for {net routes} $paths {
    puts $stream $net
    puts $stream "("
    foreach points $routes {
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            if {$x1 eq ""} {
                break
            }
            set layer [expr {$y0 == $y1 ? $horizontal : $vertical}]
            puts $stream [format "%d %d %d %d %s" [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] $layer]
        }
        foreach {x y} [list {*}[lrange $points 0 1] {*}[lrange $points end-1 end]] {
            for {set level 1} {$level <= [[$tech findLayer $vertical] getRoutingLevel]} {incr level} {
                puts $stream [format "%d %d %d %d %s" [expr {$x - $half}] [expr {$y - $half}] \
                    [expr {$x + $half}] [expr {$y + $half}] [[$tech findRoutingLayer $level] getName]]
            }
        }
    }
    puts $stream ")"
}
close $stream

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

foreach inst [concat [list $root] $nodes $leaves] {
    lassign [pin_point $inst Y] x y
    utl::info FLW 48 [format "htree: %-18s %-22s %-4s output at (%s, %s) um" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [microns $x] [microns $y]]
}
dict for {net routes} $paths {
    foreach points $routes {
        utl::info FLW 49 [format "htree: %-18s path %8s um, corners %s" $net [microns [path_length $points]] \
            [join [lmap {x y} $points {format "(%s,%s)" [microns $x] [microns $y]}] " "]]
    }
}
utl::info FLW 50 "htree: keep-out ([microns [$keepout xMin]], [microns [$keepout yMin]]) to\
    ([microns [$keepout xMax]], [microns [$keepout yMax]]) um, guides in $guide_file"
