# ===========================================================================
# eco_vt_apply.tcl : LVT swaps written into the routed database
# ===========================================================================

source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/6_3_eco.odb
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
utl::info FLW 83 "eco: $count cells swapped to LVT in 6_4_vt.odb"
