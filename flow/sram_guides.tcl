# ===========================================================================
# sram_guides.tcl : slice route guides kept off SRAM M4
# ===========================================================================

# The global router counts M5 over an SRAM as free, so it puts vertical runs
# in the gcell column across a pin edge and steps some inputs sideways on M4
# over a bank. Held to those guides, the detailed router turns onto M4 inside
# the SRAM and shorts to its supply bars, which stop 48 nm from the pin edge.
# The guides are therefore moved into the channel and below the banks before
# each detailed route.
proc keep_guides_off_srams {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set die [$block getDieArea]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]

    # SRAM outlines and pin edges
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pin_x [lindex [$iterm getAvgXY] 1]
                break
            }
        }
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set edge [$box xMin]
            set outside [lindex $grid_x [expr {[lsearch -integer -sorted -bisect $grid_x $edge] - 1}]]
            if {$outside eq ""} {
                set outside [$die xMin]
            }
        } else {
            set edge [$box xMax]
            set index [lsearch -integer -sorted -bisect $grid_x [expr {$edge - 1}]]
            set outside [lindex $grid_x [expr {$index + 2}]]
            if {$outside eq ""} {
                set outside [$die xMax]
            }
        }
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $edge $outside]
    }

    # Guides across a pin edge
    # Each also takes in the first gcell column wholly outside the SRAM, where
    # the wire can run and reach its pin on M4.
    set widened 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach sram $srams {
                lassign $sram x0 y0 x1 y1 edge outside
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMin] >= $edge || [$box xMax] <= $edge} {
                    continue
                }
                set low [expr {min([$box xMin], $outside)}]
                set high [expr {max([$box xMax], $outside)}]
                if {$low != [$box xMin] || $high != [$box xMax]} {
                    odb::dbGuide_create $net [$guide getLayer] [$guide getLayer] \
                        [odb::new_Rect $low [$box yMin] $high [$box yMax]] 0
                    odb::dbGuide_destroy $guide
                    incr widened
                }
                break
            }
        }
    }

    # Steps of north-edge inputs over a bank
    # The step moves to the row below the bank, and M5 covers its width from
    # the pin down to that row.
    set stepped 0
    set left {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set inside {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getRoutingLevel] > [$m4 getRoutingLevel]} {
                continue
            }
            # Abutting banks count as one, since a step can cross from one to the next.
            set covered [$box xMin]
            set bottom ""
            foreach sram [lsort -integer -index 0 $srams] {
                lassign $sram x0 y0 x1 y1
                if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $x0 <= $covered && $x1 > $covered} {
                    set covered $x1
                    set bottom [expr {$bottom eq "" ? $y0 : max($bottom, $y0)}]
                }
            }
            if {$bottom ne "" && $covered >= [$box xMax]} {
                lappend inside [list $guide $bottom]
            }
        }
        if {[llength $inside] == 0} {
            continue
        }
        set north 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    if {[$pin_box yMax] == [$die yMax]} {
                        set north 1
                    }
                }
            }
        }
        if {!$north} {
            lappend left [$net getName]
            continue
        }

        set low [$die xMax]
        set high [$die xMin]
        set bottom [$die yMax]
        foreach item $inside {
            lassign $item guide sram_bottom
            set box [$guide getBox]
            set low [expr {min($low, [$box xMin])}]
            set high [expr {max($high, [$box xMax])}]
            set bottom [expr {min($bottom, $sram_bottom)}]
            odb::dbGuide_destroy $guide
        }
        set row [lindex $grid_y [expr {[lsearch -integer -sorted -bisect $grid_y $bottom] - 1}]]
        set foot $row
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] eq $m5 && [$box xMax] > $low && [$box xMin] < $high} {
                set low [expr {min($low, [$box xMin])}]
                set high [expr {max($high, [$box xMax])}]
                set foot [expr {min($foot, [$box yMin])}]
            }
        }
        odb::dbGuide_create $net $m5 $m5 [odb::new_Rect $low $foot $high [$die yMax]] 0
        odb::dbGuide_create $net $m4 $m4 [odb::new_Rect $low $foot $high [expr {$row + $pitch}]] 0
        incr stepped
    }

    utl::info FLW 120 "guides: $widened guides across an SRAM pin edge widened into the channel"
    utl::info FLW 121 "guides: $stepped north-edge inputs take their step below the banks"
    if {[llength $left]} {
        utl::warn FLW 122 "guides: [llength $left] nets keep guides on M1 to M4 inside an SRAM: [lrange $left 0 19]"
    }
}

keep_guides_off_srams
