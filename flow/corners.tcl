# ===========================================================================
# corners.tcl : slow and fast corners, clock arrival figures
# ===========================================================================

# The SRAMs' typical view is read at both corners.
proc load_design_corners {database} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_db $::env(BUILD_DIR)/$database
}

# A hardened slice has no Liberty view in the top's flow, and asking for
# its pins' properties there crashed the timer, so only blocks with a view
# are counted.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] > 0} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
        }
    }
    return $pins
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Late arrivals come from the slow corner and early ones from the fast
# corner, both with the SDC's derates.
proc clock_arrivals {pins side} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        utl::error FLW 20 "no clock arrival at [llength $pins] pins"
    }
    set values [lsort -real $values]
    set sum [tcl::mathop::+ {*}$values]
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Every net of the tree below a clock net, through buffers, inverters and
# clock gates, and every buffer and inverter, marked dont_touch. Returns
# the net count.
proc hold_clock_tree {root} {
    set count 0
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        incr count
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} {
                continue
            }
            # A held clock gate would also bar buffers on its enable net.
            if {![regexp {^ICG} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            lappend nets [$output getNet]
        }
    }
    return $count
}
