# Timing view of the routed top for one corner
#
# openroad -no_init -exit flow/tpg_top/views.tcl, with VIEWS_ODB, VIEWS_SPEF
# (the corner's extraction), VIEWS_CORNER (slow, fast or typ),
# VIEWS_PARTITION (the folder of the partition's timing views) and VIEWS_DIR
# in the environment. Each corner needs a session of its own: with several
# corners loaded, the fast view takes the slow corner's clock-to-output and
# hides hold misses.

set project [file normalize [file dirname [info script]]/../..]
set corner $::env(VIEWS_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $::env(VIEWS_PARTITION)/tpg_partition_$corner.lib
read_db $::env(VIEWS_ODB)

# Constraints without the port drivers
# write_timing_model folds an input's driving cell into every arc from it,
# and the chip adds its own drivers. The implementation constraints leave
# scan_en and test_mode free, so the view keeps the shift arcs as well.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $project/constraints/tpg_top/flow.sdc
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell
read_spef $::env(VIEWS_SPEF)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tpg_top_$corner -cell_name tpg_top $::env(VIEWS_DIR)/tpg_top_$corner.lib
