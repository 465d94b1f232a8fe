# ===========================================================================
# place_top.tcl : band placement around the fixed slices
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
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
place_port_buffers

# ---------------------------------------------------------------------------
# Slice footprints
# ---------------------------------------------------------------------------

# The global placer adds up the areas of fixed shapes without their
# overlaps, so a slice counted beside the blockages over its box and the
# masters in its pocket leaves it no room (GPL-0301 at 594%). The slice
# master is therefore shrunk to one site for global placement alone. The
# blockages and the missing rows keep cells out of the box meanwhile.
set slice_master [[ord::get_db] findMaster $::env(SLICE_MASTER)]
set slice_size [list [$slice_master getWidth] [$slice_master getHeight]]
set slices {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        lappend slices $inst
    }
}

proc resize_slices {width height} {
    $::slice_master setWidth $width
    $::slice_master setHeight $height
    foreach inst $::slices {
        # A move refreshes the instance's cached outline.
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

set slice_bottom [[[lindex $slices 0] getBBox] yMin]
set site [[lindex [$block getRows] 0] getSite]
resize_slices [$site getWidth] [$site getHeight]

# ---------------------------------------------------------------------------
# Port strip
# ---------------------------------------------------------------------------

# The strip under the slices holds only the port buffers, so it is blocked
# during global placement. Left open, it took the masters' read
# multiplexers 140 um away from their drivers.
set core [$block getCoreArea]
set port_strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $slice_bottom]

# ---------------------------------------------------------------------------
# Held registers
# ---------------------------------------------------------------------------

# The registers whose places follow from the pins and the stacks are held
# before the placement, so that the rest of the band is placed around them.
# Held only in a second, incremental placement, they came after the first
# had fixed every other register, and the liveness vector and the master
# tables changed sides of the keep-out with a small change of the netlist
# (run T44).

# ---------------------------------------------------------------------------
# Broadcast stages over their slices
# ---------------------------------------------------------------------------

# Left free, the placer put most of the stage for u_slice2 over u_slice0,
# so 114 of its outputs crossed the keep-out and its gated clock spread
# over 300 um. Each stage register is therefore held over the slice pin
# that it drives, stacked over the eight lowest rows of the strip.
set slice_top [expr {$slice_bottom + [lindex $slice_size 1]}]
set row_height [$site getHeight]
set held {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isFixed]
        || ![regexp {^u_bc_pipe\.g_slice\[(\d)\]\.(\w+)_q(\[\d+\])?\$} $name -> index field bit]} {
        continue
    }
    set pin_name [expr {$field eq "rst" ? "rst_n" : "bc_$field$bit"}]
    set pin [[$block findInst u_slice$index] findITerm $pin_name]
    if {$pin eq "NULL"} {
        utl::error FLW 27 "place: $name drives no slice pin $pin_name"
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
    $inst setLocation $x [expr {$slice_top + ([llength $held] % 8) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
utl::info FLW 28 "[llength $held] broadcast stage registers held over their slice pins"

# Each centre stage feeds the two stages on its side of the keep-out. Left
# free, its registers spread along the band and its gated clock reached
# 557 ps at one leaf. Midway between its two slices stands a master stack,
# and the centre's input bus comes from the master tables and the
# sequencer beside the keep-out. Held over the stack, the centre took that
# bus across it, and the strip's west edge of the east pair overflowed
# (run T42). Its registers are therefore held beside the stack on the
# keep-out's side, in the top sixteen rows, in the order of the midpoints
# between their two slice pins, so that only the bus to the far slice
# crosses the stack.
set keepout_box ""
set keepout_size [expr {round($::env(KEEPOUT_UM) * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == $keepout_size && [$box getDY] == $keepout_size} {
        set keepout_box $box
    }
}
if {$keepout_box eq ""} {
    utl::error FLW 75 "place: keep-out blockage not found"
}
set keepout_middle [expr {([$keepout_box xMin] + [$keepout_box xMax]) / 2}]
set stacks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getMaster] ne $slice_master} {
        lappend stacks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set merged {}
foreach stack [lsort -integer -index 0 $stacks] {
    lassign $stack low high
    if {[llength $merged] > 0 && $low - [lindex $merged end 1] < [ord::microns_to_dbu 12.0]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
        lappend merged [list $low $high]
    }
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
set centre_sides {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isFixed]
        || ![regexp {^u_bc_pipe\.g_centre\[(\d)\]\.(\w+)_q(\[\d+\])?\$} $name -> side field bit]} {
        continue
    }
    set sum 0
    foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set slice [$block findInst u_slice$index]
        set pin [$slice findITerm bc_$field$bit]
        if {$pin eq "NULL"} {
            set pin [$slice findITerm $::env(CLOCK_PORT)]
        }
        set pin_box [$pin getBBox]
        incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    dict lappend centre_sides $side [list [expr {$sum / 2}] $inst]
}
set centres 0
dict for {side members} $centre_sides {
    set members [lsort -integer -index 0 $members]
    set middle [lindex $members [expr {[llength $members] / 2}] 0]
    set stack ""
    foreach span $merged {
        if {[lindex $span 0] <= $middle && [lindex $span 1] >= $middle} {
            set stack $span
        }
    }
    if {$stack eq ""} {
        utl::error FLW 112 "place: no master stack between the slices of broadcast centre $side"
    }
    if {$middle < $keepout_middle} {
        set edge [expr {[lindex $stack 1] + $halo}]
        set direction 1
    } else {
        set edge [expr {[lindex $stack 0] - $halo}]
        set direction -1
        set members [lreverse $members]
    }
    set index 0
    foreach member $members {
        set inst [lindex $member 1]
        set width [[$inst getMaster] getWidth]
        set column [expr {$index / 16}]
        set x [expr {$direction > 0 ? $edge + $column * 2 * $width : $edge - ($column + 1) * 2 * $width}]
        $inst setLocation $x [expr {[$core yMax] - (1 + $index % 16) * $row_height}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
        incr centres
    }
}
if {$centres == 0} {
    utl::error FLW 36 "place: no broadcast centre register found"
}
utl::info FLW 37 "$centres broadcast centre registers held beside the stacks between their two slices"

# The master tables' read register takes the merged west level-1 word and
# every east bank's word. Left free, its 130 registers spread across the
# keep-out and their gated clock reached 586 ps (run T8). Each bit is held
# at the mean x of the east SRAMs whose words reach it, in the eight rows
# below the centres.
set keepout_x [$keepout_box xMax]
set east_srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $master ne $slice_master && [[$inst getBBox] xMin] > $keepout_x
        && [regexp {x(\d+)$} [$master getName] -> word_bits]} {
        set box [$inst getBBox]
        lappend east_srams [list [expr {([$box xMin] + [$box xMax]) / 2}] $word_bits [$box xMin] [$box xMax]]
    }
}
proc read_register_x {bit srams} {
    set sum 0
    set count 0
    foreach sram $srams {
        if {[lindex $sram 1] > $bit} {
            incr sum [lindex $sram 0]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
set read_groups {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isFixed]
        || ![regexp {^u_master_tables\.raw_(table_)?q\[(\d+)\]\$} $name -> table bit]} {
        continue
    }
    if {$table ne ""} {
        set bit 0
    }
    dict lappend read_groups [read_register_x $bit $east_srams] $inst
}
set read_held 0
dict for {x members} $read_groups {
    set columns [expr {([llength $members] + 7) / 8}]
    set index 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        set column [expr {$index / 8}]
        set inst_x [expr {$x + ($column - $columns / 2) * 2 * $width}]
        $inst setLocation $inst_x [expr {[$core yMax] - (9 + $index % 8) * $row_height}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
        incr read_held
    }
}
if {$read_held == 0} {
    utl::error FLW 76 "place: no master read register found"
}
utl::info FLW 77 "$read_held master read registers held by their east SRAMs in [dict size $read_groups] groups"

# The master encoder reads the data register, which the decoder keeps
# beside the read register east of the east master pair. Left free, the
# code and flip registers stood west of the pair (x = 277 to 326 um, the
# data register at 431 to 481 um), so the encoder's XOR trees and its
# table select crossed the pair on wires routed at about twice their
# estimate, and the encode paths missed setup by up to 253 ps after
# routing (run T54). The code and flip registers are therefore held in
# one block east of the pair, in the eight rows below the read register,
# the high bits nearest the pair as the read register has them. Only the
# code register's outputs, which reach the write registers through one XOR
# and the broadcast centres directly, then cross the pair. Held above the
# pair, the block's west half took its gated clock from the column west of
# the pair on a global route of 86 fF, 145 ps late (run T55b).
set pair_east 0
foreach sram $east_srams {
    if {[lindex $sram 1] == 128} {
        set pair_east [expr {max($pair_east, [lindex $sram 3])}]
    }
}
set code_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isFixed]
        || ![regexp {^u_master_tables\.(?:code|flip)_q\[(\d+)\]\$} $name -> bit]} {
        continue
    }
    lappend code_registers [list $bit $inst]
}
if {[llength $code_registers] == 0} {
    utl::error FLW 84 "place: no master code register found"
}
set index 0
foreach member [lsort -integer -decreasing -index 0 $code_registers] {
    set inst [lindex $member 1]
    set width [[$inst getMaster] getWidth]
    set x [expr {$pair_east + $halo + ($index / 8) * 2 * $width}]
    $inst setLocation $x [expr {[$core yMax] - (17 + $index % 8) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
}
utl::info FLW 79 "$index master code and flip registers held east of the east master pair"

# The liveness master's event and set registers write the liveness bits,
# which all stand west of the keep-out. Left free, they stood just east of
# it, on the clock column east of the keep-out, and their paths to the
# word gates' enables missed setup at the global route (set_group_q at
# x = 284 um in run T54, event_valid_q at 278 um and -241 ps in run T55c).
# They are held beside the keep-out on its west side, in the top eight
# rows.
set live_held 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isFixed]
        || ![regexp {^u_live_master\.(?:event|set)_(?:valid|up|group|done)_q(?:\[\d+\])?\$} $name]} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {[$keepout_box xMin] - $halo - (1 + $live_held / 8) * 2 * $width}]
    $inst setLocation $x [expr {[$core yMax] - (1 + $live_held % 8) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr live_held
}
if {$live_held == 0} {
    utl::error FLW 85 "place: no liveness master event register found"
}
utl::info FLW 86 "$live_held liveness master event and set registers held west of the keep-out"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
foreach inst $held {
    $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $port_strip
resize_slices {*}$slice_size
write_db $::env(BUILD_DIR)/4_2_global.odb

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Long band wires get repeaters every 150 um. Left to the default length,
# a master's read output drove 64 fF of wire unbuffered, and its path to
# the merged read register missed setup by 39 ps.
set wire_limit 150
release_port_buffers
estimate_parasitics -placement
repair_design -max_wire_length $wire_limit
detailed_placement

# Buffers that repair puts on a wire over a slice have no row there, so the
# legalizer moves them up to 130 um away. A second repair on the legal
# positions takes back the slew that this costs.
estimate_parasitics -placement
repair_design -max_wire_length $wire_limit
detailed_placement

# Setup repair on the legal positions, in the functional mode, because the
# band's long wires are buffered for slew above and not yet for delay.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
detailed_placement

# buffer_ports leaves an input whose only loads are slice pins, so the 156
# request inputs met the slices with no buffer between (sign-off's
# port_buffers item, runs T19 and T26). Each gets a port buffer once the
# band is placed, fixed under its pin in the port strip, which holds port
# buffers alone. Inserted before the global placement, they changed the
# band's placement and took the global route's overflow from 5,469 to
# 13,146 (run T29 against T31). The scan inputs are left to the stitch,
# which gives them their buffers.
set slice_inputs {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}
        || [string match scan_in* [$term getName]] || [llength [$net getITerms]] == 0} {
        continue
    }
    set only_slices 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set only_slices 0
        }
    }
    if {$only_slices} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
            -buffer_name slice_input -net_name slice_input
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
                lappend slice_inputs [$iterm getInst]
            }
        }
    }
}
place_port_buffers $slice_inputs
utl::info FLW 107 "[llength $slice_inputs] inputs that drive only slice pins given a port buffer"
global_connect

# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------

set failures {}
set placement $report_dir/4_place_check.rpt
if {[catch {tee -quiet -file $placement {check_placement -verbose}} message]} {
    lappend failures "check_placement: $message"
}

# No top cell may stand inside a slice's bounding box, pocket included.
set intruders 0
foreach inst $slices {
    set outline [$inst getBBox]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set box [$cell getBBox]
        if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]
            && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
            incr intruders
            utl::warn FLW 22 "[$cell getName] lies inside [$inst getName]"
        }
    }
}
utl::info FLW 23 "$intruders cells inside the slices' bounding boxes"
if {$intruders > 0} {
    lappend failures "$intruders cells inside the slices' bounding boxes"
}

write_db $::env(BUILD_DIR)/4_place.odb

# ---------------------------------------------------------------------------
# Band utilization
# ---------------------------------------------------------------------------

# The band is the strip above the slices and the four pockets, less the
# keep-out. Every instance above the port strip other than a slice is in it.
set dbu [$block getDbUnitsPerMicron]
set slice_top 0
set band_area 0.0
foreach inst $slices {
    set outline [$inst getBBox]
    set slice_top [expr {max($slice_top, [$outline yMax])}]
    set notch_x [$outline xMin]
    set notch_y [$outline yMax]
    foreach obstruction [$slice_master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "M1"} {
            continue
        }
        if {[$obstruction yMax] == [$slice_master getHeight]} {
            set notch_x [expr {max($notch_x, [$outline xMin] + [$obstruction xMax])}]
        } else {
            set notch_y [expr {min($notch_y, [$outline yMin] + [$obstruction yMax])}]
        }
    }
    set band_area [expr {$band_area + double([$outline xMax] - $notch_x) * ([$outline yMax] - $notch_y)}]
}
set band_area [expr {$band_area + double([$core dx]) * ([$core yMax] - $slice_top)}]
set keepout_size [expr {round($::env(KEEPOUT_UM) * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == $keepout_size && [$box getDY] == $keepout_size} {
        set band_area [expr {$band_area - double([$box getDX]) * [$box getDY]}]
    }
}
set used_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq $slice_master || [$box yMin] < $slice_bottom} {
        continue
    }
    set used_area [expr {$used_area + double([$box getDX]) * [$box getDY]}]
    incr cell_count
}
set area $report_dir/4_place_area.rpt
file delete $area
tee -quiet -append -file $area report_design_area
set scale [expr {double($dbu) * $dbu}]
set summary [format "band: %d instances, %.1f um2 of %.1f um2, utilization %.1f%%" $cell_count \
    [expr {$used_area / $scale}] [expr {$band_area / $scale}] [expr {100.0 * $used_area / $band_area}]]
utl::info FLW 20 $summary
set stream [open $area a]
puts $stream $summary
close $stream
report_cell_usage -file $area.cells

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Ideal clocks at this stage, slow corner with the SDC's derates, in the
# functional mode. The slices are black boxes here, so a path into one ends
# untimed at its pin.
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

if {[llength $failures] > 0} {
    utl::error FLW 21 "place: [join $failures {; }]"
}
