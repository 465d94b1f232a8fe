# ===========================================================================
# port_buffers.tcl : port buffers placed under their pins
# ===========================================================================

# Nothing but M5 crosses an SRAM, so a port buffer that the placer puts in
# the nearest channel leaves its pin net without a horizontal track. Each
# buffer is therefore fixed in the first free row straight below (or above)
# its pin, which for a pin over an SRAM is the first row past the macro.

# With a list of buffers, only those are placed; the others stay.
proc place_port_buffers {{only {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]

    # Rows with the spans that cells already take
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set placed 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        set buffers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER)} {
                lappend buffers $inst
            }
        }
        if {[llength $buffers] != 1} {
            continue
        }
        set buffer [lindex $buffers 0]
        if {[llength $only] > 0 && [lsearch -exact $only $buffer] < 0} {
            continue
        }
        set width [[$buffer getMaster] getWidth]
        set pin [[lindex [$term getBPins] 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set north [expr {[$pin yMin] > $middle}]

        # Rows that span the pin, nearest to its edge first
        set candidates {}
        foreach row $rows {
            lassign $row y low high orient site
            if {$x - $width / 2 >= $low && $x + $width / 2 <= $high} {
                lappend candidates $row
            }
        }
        set candidates [lsort -integer -index 0 {*}[expr {$north ? "-decreasing" : ""}] $candidates]

        set done 0
        foreach row $candidates {
            lassign $row y low high orient site
            set left [expr {$low + (($x - $width / 2 - $low) / $site) * $site}]
            set right [expr {$left + $width}]
            set clear 1
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                $buffer setOrient $orient
                $buffer setLocation $left $y
                $buffer setPlacementStatus FIRM
                dict lappend taken $y [list $left $right]
                incr placed
                set done 1
                break
            }
        }
        if {!$done} {
            utl::warn FLW 1 "no free row under pin [$term getName]"
        }
    }
    utl::info FLW 2 "placed $placed port buffers under their pins"
}

# Repair may resize a port buffer, so it is released to the legalizer,
# which moves it no further than the overlap needs.
proc release_port_buffers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER) && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
