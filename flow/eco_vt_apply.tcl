# ===========================================================================
# eco_vt_apply.tcl : threshold swaps written into the routed database
# ===========================================================================

source flow/load.tcl
set source [expr {[info exists ::env(VT_SOURCE)] ? $::env(VT_SOURCE) : "6_3_eco.odb"}]
read_db $::env(BUILD_DIR)/$source
foreach lef $::env(CELL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
set block [ord::get_db_block]

set file [open $::env(BUILD_DIR)/6_4_vt.swaps]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 82 "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $file

write_db $::env(BUILD_DIR)/6_4_vt.odb
utl::info FLW 83 "eco: $count cells swapped in 6_4_vt.odb from $source"
