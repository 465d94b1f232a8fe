# ===========================================================================
# eco_route.tcl : extraction and routing of the nets an ECO changed
# ===========================================================================

# A net that shares its name with a cell (the band's delay chains, the
# slices' input buffers) lost its inner nodes when the extracted file was
# read back (STA-1652 on T54's 391 such nets), so it takes the name that
# fill gives it, in the extracting session and in the reading one alike.
proc rename_apart_from_cells {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
        }
    }
}

# The tech LEF gives the cuts no resistance, so the extraction takes the
# vias' figures of the wire estimates.
proc extract_wires {spef} {
    rename_apart_from_cells
    foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# Extraction of the routed database in a session of its own, started from
# the calling script, with both corners reading the result. The extractor
# rewrites every wire that it reads, and the detailed router then found
# 799,672 markers in the first fifth of its first round on T43's kept
# wires, against 102 when the database had not been extracted.
proc read_extracted_copy {script spef} {
    exec env ECO_EXTRACT_ONLY=$spef openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
        $script >@ stdout 2>@ stderr
    rename_apart_from_cells
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
    extract_wires $::env(ECO_EXTRACT_ONLY)
    exit
}

# Signal nets with a load whose extraction gave no parasitics at all,
# which are routes that never reached a load. Ports that nothing reads are
# left out. A report that cannot be read stops the stage.
proc open_nets {} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set section ""
    set nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        set pin [get_pins -quiet $driver]
        set port [[ord::get_db_block] findBTerm [string map {\\ ""} $driver]]
        if {[llength $pin]} {
            set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        } elseif {$port ne "NULL"} {
            set net [$port getNet]
        } else {
            utl::error FLW 145 "eco: driver $driver of the annotation report not found"
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets [$net getName]
        }
    }
    if {$section eq ""} {
        utl::error FLW 146 "eco: the parasitic annotation report has no driver counts"
    }
    return $nets
}

# Pins of every signal net with their cells' places and masters, so that
# the nets that the repair changed can be told from the others
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
            [$inst getOrient] [master_key [$inst getMaster]]]
    }
    return [lsort $pins]
}

# One number for each distinct master outline: size, pins and obstructions
# on the routing and cut layers. The kit's R and L versions of a cell differ
# only in their threshold implant, so a threshold swap keeps the cell's wires.
set outline_keys [dict create]
set master_keys [dict create]
proc master_key {master} {
    set name [$master getName]
    if {[dict exists $::master_keys $name]} {
        return [dict get $::master_keys $name]
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$mterm getName] $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes [list {} $box]
    }
    set outline [list [$master getWidth] [$master getHeight]]
    foreach item $boxes {
        lassign $item term box
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend outline [list $term [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set outline [lsort $outline]
    if {![dict exists $::outline_keys $outline]} {
        dict set ::outline_keys $outline [dict size $::outline_keys]
    }
    dict set ::master_keys $name [dict get $::outline_keys $outline]
    return [dict get $::master_keys $name]
}


proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

# ---------------------------------------------------------------------------
# Guides of the changed nets
# ---------------------------------------------------------------------------

# Each changed net gets one gcell-wide guide from its driver to every sink,
# along a row at the driver and a column at the sink, on M2 and M3 or, for a
# net longer than 20 um, on M4 and M5, with every layer up to those at each
# pin and up to the top layer at a macro or port pin. The global router is
# not used, because with its incremental state loaded the hold repair's
# first round had not ended after 20 minutes, against 5 minutes without it.
proc grid_index {coords value} {
    set low 0
    set high [expr {[llength $coords] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $coords $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

proc grid_edge {coords index last} {
    if {$index + 1 < [llength $coords]} {
        return [lindex $coords [expr {$index + 1}]]
    }
    return $last
}

proc add_guide {net layer column_a row_a column_b row_b} {
    set left [expr {min($column_a, $column_b)}]
    set right [expr {max($column_a, $column_b)}]
    set bottom [expr {min($row_a, $row_b)}]
    set top [expr {max($row_a, $row_b)}]
    set box [odb::new_Rect [lindex $::grid_x $left] [lindex $::grid_y $bottom] \
                 [grid_edge $::grid_x $right [$::die xMax]] [grid_edge $::grid_y $top [$::die yMax]]]
    odb::dbGuide_create $net $layer $layer $box 0
}

# Gcell of a pin, and the number of layers that its guide stack needs
proc pin_cell {object short_stack} {
    if {[catch {$object getAvgXY} found] == 0 && [lindex $found 0]} {
        lassign $found ok x y
        set stack [expr {[[[$object getInst] getMaster] isBlock] ? [llength $::layers] : $short_stack}]
    } else {
        set box [$object getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set stack [llength $::layers]
    }
    return [list [grid_index $::grid_x $x] [grid_index $::grid_y $y] $stack]
}

# Every kept net loses its guides, so that the track assignment and the
# router's first rounds take only the changed nets and those forced by
# name. Returns the number of changed nets and of guides.
proc guide_changed_nets {before {forced {}}} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set ::grid_x [$grid getGridX]
    set ::grid_y [$grid getGridY]
    set ::die [$block getDieArea]
    set tech [ord::get_db_tech]
    set ::layers {}
    for {set level 1} {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
        lappend ::layers [$tech findRoutingLayer $level]
    }
    set long_net [expr {20 * [$block getDbUnitsPerMicron]}]
    set layers $::layers

    set changed 0
    set guides 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        if {[lsearch -exact $forced $name] < 0 && [dict exists $before $name]
            && [dict get $before $name] eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set box [$net getTermBBox]
        set short_stack 3
        if {[$box dx] + [$box dy] > $long_net} {
            set short_stack 5
        }
        set row_layer [lindex $layers [expr {$short_stack - 2}]]
        set column_layer [lindex $layers [expr {$short_stack - 1}]]
        set driver {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [pin_cell $iterm $short_stack]
            } else {
                lappend sinks [pin_cell $iterm $short_stack]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [pin_cell $bterm $short_stack]
            } else {
                lappend sinks [pin_cell $bterm $short_stack]
            }
        }
        if {![llength $driver] || ![llength $sinks]} {
            continue
        }
        lassign $driver driver_column driver_row
        foreach pin [concat [list $driver] $sinks] {
            lassign $pin column row stack
            foreach layer [lrange $layers 0 [expr {$stack - 1}]] {
                add_guide $net $layer $column $row $column $row
                incr guides
            }
        }
        foreach sink $sinks {
            lassign $sink column row
            add_guide $net $row_layer $driver_column $driver_row $column $driver_row
            add_guide $net $column_layer $column $driver_row $column $row
            incr guides 2
        }
        incr changed
    }
    return [list $changed $guides]
}

# ---------------------------------------------------------------------------
# Seams in the kept wires
# ---------------------------------------------------------------------------

# The detailed router writes a wire as straight pieces and cuts one where it
# crosses an edge of a worker box, on a gcell line. A piece cut square inside
# a pin of its own net, short of the pin's access points, stops a later
# router with DRT-1231 when its box edge runs between that end and every
# access point: the router takes the pin in from the wire's end and then
# finds no access point in its box. On T46 this stopped the third round at
# u_live_master.g_word[2].bits_q[26]/SE, whose M2 pin a kept wire entered
# at x = 64.980 um, 9 nm short of its first access point. The two pieces at
# each such cut are joined, which leaves the metal as it was.

# A net's pin shapes on one layer, in the block's coordinates
proc pin_shapes {net layer} {
    set shapes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set orient [$inst getOrient]
        if {[$master isBlock] || $orient ni {R0 MX MY R180}} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set left [$box xMin]
                set right [$box xMax]
                set bottom [$box yMin]
                set top [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {[$master getWidth] - $right}] [expr {[$master getWidth] - $left}]] left right
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {[$master getHeight] - $top}] [expr {[$master getHeight] - $bottom}]] bottom top
                }
                lappend shapes [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
            }
        }
    }
    return $shapes
}

# A wire as a list of paths, each a layer, a wire type and its steps, or
# empty when it holds a rule, a junction or a terminal, which are not
# written back here
proc read_wire {decoder wire} {
    $decoder begin $wire
    set paths {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH} {
            lappend paths [list [$decoder getLayer] [$decoder getWireType] {}]
            continue
        }
        if {$op == $::odb::dbWireDecoder_POINT} {
            set step [concat point [$decoder getPoint]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            set step [concat point [$decoder getPoint_ext]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set step [list tech_via [$decoder getTechVia]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set step [list block_via [$decoder getVia]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            # The decoder gives a patch's offsets only through references,
            # so they are read from the wire's data after the opcode.
            set index [$decoder getJunctionId]
            set step rect
            for {set k 0} {$k < 4} {incr k} {
                lappend step [$wire getData [expr {$index + $k}]]
            }
        } else {
            return {}
        }
        lset paths end 2 [concat [lindex $paths end 2] [list $step]]
    }
    return $paths
}

proc write_wire {encoder wire paths} {
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type steps
        $encoder newPath $layer $type
        foreach step $steps {
            set values [lrange $step 1 end]
            switch [lindex $step 0] {
                point {
                    $encoder addPoint {*}$values
                }
                tech_via {
                    $encoder addTechVia {*}$values
                }
                block_via {
                    $encoder addVia {*}$values
                }
                rect {
                    $encoder addRect {*}$values
                }
            }
        }
    }
    $encoder end
}

# Points inside a pin of the net where two straight pieces meet end to
# end with no via, one of them cut square (an extension of 0), as
# {point first second}. A piece's extension at the joint must lie within
# the other piece, so that joining them loses no metal.
proc pin_seams {net paths} {
    set ends [dict create]
    set vias [dict create]
    set index 0
    foreach path $paths {
        lassign $path layer type steps
        set kinds [lmap step $steps {lindex $step 0}]
        if {$kinds eq {point point}} {
            foreach step $steps {
                dict lappend ends [list [$layer getName] {*}[lrange $step 1 2]] $index
            }
        } elseif {[lindex $kinds 1] in {tech_via block_via}} {
            set point [lrange [lindex $steps 0] 1 2]
            dict set vias [list [$layer getName] {*}$point] 1
            dict set vias [list [[[lindex $steps 1 1] getTopLayer] getName] {*}$point] 1
        }
        incr index
    }
    set seams {}
    dict for {key pieces} $ends {
        if {[llength $pieces] != 2 || [dict exists $vias $key]} {
            continue
        }
        lassign $key layer x y
        set far {}
        set lengths {}
        set extensions {}
        foreach piece $pieces {
            lassign [lindex $paths $piece 2] start end
            if {[lrange $start 1 2] eq [list $x $y]} {
                lassign [list $end $start] start end
            }
            lassign $start kind far_x far_y
            lappend far [list $far_x $far_y]
            lappend lengths [expr {abs($far_x - $x) + abs($far_y - $y)}]
            lappend extensions [expr {[llength $end] == 4 ? [lindex $end 3] : [[lindex $paths $piece 0] getWidth] / 2}]
        }
        lassign $far a b
        set straight [expr {([lindex $a 1] == $y && [lindex $b 1] == $y
                             && ([lindex $a 0] - $x) * ([lindex $b 0] - $x) < 0)
                            || ([lindex $a 0] == $x && [lindex $b 0] == $x
                                && ([lindex $a 1] - $y) * ([lindex $b 1] - $y) < 0)}]
        set square [expr {0 in $extensions}]
        set covered [expr {[lindex $extensions 0] <= [lindex $lengths 1] && [lindex $extensions 1] <= [lindex $lengths 0]}]
        lassign $pieces first second
        if {!$square || !$straight || !$covered || [lindex $paths $first 1] ne [lindex $paths $second 1]} {
            continue
        }
        foreach shape [pin_shapes $net $layer] {
            lassign $shape left bottom right top
            if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
                lappend seams [list $key $first $second]
                break
            }
        }
    }
    return $seams
}

# One seam at a time, because joining renumbers the paths. The far end of
# each piece is kept as written.
proc join_pin_seams {} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set joined 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [read_wire $decoder $wire]
        set seams [pin_seams $net $paths]
        if {![llength $seams]} {
            continue
        }
        while {[llength $seams]} {
            lassign [lindex $seams 0] key first second
            set far {}
            foreach piece [list $first $second] {
                lassign [lindex $paths $piece 2] start end
                lappend far [expr {[lrange $start 1 2] eq [lrange $key 1 2] ? $end : $start}]
            }
            set joint [list [lindex $paths $first 0] [lindex $paths $first 1] $far]
            set paths [lreplace [lreplace $paths $first $first $joint] $second $second]
            incr joined
            set seams [pin_seams $net $paths]
        }
        write_wire $encoder $wire $paths
    }
    return $joined
}

# ---------------------------------------------------------------------------
# Detailed route on the kept wires
# ---------------------------------------------------------------------------

# Routes the guided nets and returns the router's marker count.
proc route_changed_nets {drc_report} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    file delete $drc_report
    detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
    global_connect
    set markers 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set markers [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    return $markers
}
