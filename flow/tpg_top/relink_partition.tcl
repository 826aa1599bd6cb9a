# The routed top's partition instances put on the partition's final LEF
#
# openroad -no_init -exit flow/tpg_top/relink_partition.tcl, with in the
# environment RELINK_ODB (the top's routed database), RELINK_LEF (a run-time
# copy of the final partition LEF under a file name of its own, since a LEF
# library takes its file's name and the database holds one called
# tpg_partition already) and RELINK_OUT (the database to write).
#
# The top is placed and its tree built on the partition's views after the
# partition's tree, and routed before the partition's ECO rounds widen its
# TopMetal1 straps. The sign-off then finds the LEF that the top was made
# with differ from the final one in the VDD and VSS pins (run st8). The
# partition's signal pins, outline and obstructions do not change, so the
# instances take the final master as they stand, and the earlier library
# goes.

foreach name {RELINK_ODB RELINK_LEF RELINK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 960 "relink_partition.tcl: $name is not set"
    }
}
read_db $::env(RELINK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set lib_name [file rootname [file tail $::env(RELINK_LEF)]]
if {$lib_name eq "tpg_partition"} {
    utl::error FLW 959 "relink_partition.tcl: RELINK_LEF must not be named tpg_partition.lef"
}
read_lef -library $::env(RELINK_LEF)
set lib [$db findLib $lib_name]
if {$lib eq "NULL" || [set master [$lib findMaster tpg_partition]] eq "NULL"} {
    utl::error FLW 958 "relink_partition.tcl: $::env(RELINK_LEF) holds no tpg_partition"
}

set swapped 0
set old_libs {}
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {[$old getName] ne "tpg_partition" || $old eq $master} continue
    if {![$inst swapMaster $master]} {
        utl::error FLW 957 "relink_partition.tcl: [$inst getName] does not take the final master"
    }
    dict set old_libs [[$old getLib] getName] [$old getLib]
    incr swapped
}
if {$swapped != 4 && $swapped != 0} {
    utl::error FLW 956 "relink_partition.tcl: $swapped partition instances, not 4"
}
dict for {name old_lib} $old_libs {
    foreach old [$old_lib getMasters] {
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $old} {
                utl::error FLW 955 "relink_partition.tcl: [$inst getName] still uses library $name"
            }
        }
    }
    odb::dbLib_destroy $old_lib
}
utl::info FLW 954 "relink_partition.tcl: $swapped partition instances on the final LEF, [dict size $old_libs] earlier library removed"
write_db $::env(RELINK_OUT)
