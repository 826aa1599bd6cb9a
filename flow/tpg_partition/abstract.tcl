# Abstract of the partition: LEF and one corner's Liberty
#
# openroad -no_init -exit flow/tpg_partition/abstract.tcl, with ABSTRACT_ODB,
# ABSTRACT_CORNER (slow, fast or typ) and ABSTRACT_DIR in the environment.
# ABSTRACT_SPEF names the corner's parasitics of a routed database, and
# ABSTRACT_TREE = 1 times a database whose clock tree is built.
# Each corner needs a session of its own: with several corners loaded, the
# fast view takes the slow corner's clock-to-output and hides hold misses.

set project [file normalize [file dirname [info script]]/../..]
set corner $::env(ABSTRACT_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}
read_db $::env(ABSTRACT_ODB)

# Constraints without the port drivers
# write_timing_model folds an input's driving cell into every arc from it, and
# the top adds its own drivers. The implementation constraints leave scan_en
# and test_mode free, so the view keeps the scan arcs that shift mode needs.
if {[info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE)} {
    set ::clock_tree_built 1
}
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $project/constraints/tpg_partition/flow.sdc
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell

if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tpg_partition_$corner -cell_name tpg_partition \
    $::env(ABSTRACT_DIR)/tpg_partition_$corner.lib

# LEF, once
# Placement leaves Metal2 to Metal5 mostly empty, but routing will fill them,
# so the whole die is blocked on Metal1 to TopMetal1 before the layers in use
# are bloated to full obstructions. Blocking the die rather than the core
# keeps the LEF the same through ECO rounds: the second round's wires ran
# 3 um into the west margin and widened the bloated outline by as much, so
# the top no longer matched the LEF that it had been placed with.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/tpg_partition.lef
}
