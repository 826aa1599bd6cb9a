# How much of the hand-off netlists a SAIF annotates, read as OpenSTA reads it
#
# sta -no_init -exit scripts/saif_annotation.tcl, with SAIF_FILE, SAIF_SCOPE
# (the instance of tpg_top in the SAIF), SAIF_NETLISTS (the partition's, then
# the top's), SAIF_SDC and SAIF_MIN_PCT in the environment. OpenSTA annotates
# the pins of each instance, not its nets, so the SAIF must hold the cells'
# pins.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach netlist $::env(SAIF_NETLISTS) {
    read_verilog $netlist
}
link_design tpg_top
read_sdc $::env(SAIF_SDC)
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)

sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
puts $report
if {![regexp {saif\s+([0-9]+)} $report -> annotated] || ![regexp {unannotated\s+([0-9]+)} $report -> missing]} {
    puts "FAIL saif_annotation.tcl: no annotation counts in the report"
    exit 1
}
set percent [expr {100.0 * $annotated / ($annotated + $missing)}]
if {$percent < $::env(SAIF_MIN_PCT)} {
    puts [format "FAIL saif_annotation.tcl: %.1f%% of the pins annotated, at least %s%% needed" $percent $::env(SAIF_MIN_PCT)]
    exit 1
}
puts [format "PASS saif_annotation.tcl: %.1f%% of %d pins annotated" $percent [expr {$annotated + $missing}]]
