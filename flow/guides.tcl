# ===========================================================================
# guides.tcl : route guides kept at or below the top layer
# ===========================================================================

# The global router was given the layer above the top one, with no
# capacity, and still left a few guides there. Each is moved to the top
# layer and the one below it, so that no wire goes above the top layer.
proc lower_guides {} {
    set tech [ord::get_db_tech]
    set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
    set below [$tech findRoutingLayer [expr {[$top getRoutingLevel] - 1}]]
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                set box [$guide getBox]
                odb::dbGuide_create $net $top $top $box 0
                odb::dbGuide_create $net $below $below $box 0
                odb::dbGuide_destroy $guide
                incr moved
            }
        }
    }
    return $moved
}

# The H-tree nets take the guides that the tree stage wrote along their
# scripted paths, in place of the global router's, and their double-width
# rule again where the global router took it off under congestion.
proc apply_htree_guides {file_name rule_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        utl::error FLW 71 "route: no rule $rule_name for the H-tree nets"
    }
    set stream [open $file_name]
    set net NULL
    set nets 0
    set restored 0
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "(" || $line eq ")" || $line eq ""} {
            continue
        }
        if {[llength $line] == 1} {
            set net [$block findNet $line]
            if {$net eq "NULL"} {
                utl::error FLW 72 "route: H-tree net $line not found"
            }
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            if {[$net getNonDefaultRule] eq "NULL"} {
                $net setNonDefaultRule $rule
                incr restored
            }
            incr nets
            continue
        }
        if {[llength $line] != 5 || $net eq "NULL"} {
            utl::error FLW 73 "route: unreadable H-tree guide line '$line'"
        }
        lassign $line x0 y0 x1 y1 layer_name
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    close $stream
    return [list $nets $restored]
}

# Names of the nets in an H-tree guide file
proc htree_nets {file_name} {
    set stream [open $file_name]
    set names {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[llength $line] == 1 && $line ni {( )}} {
            lappend names $line
        }
    }
    close $stream
    return $names
}
