# Pins over their slew limits on the routed partition, for the last ECO round
#
# openroad -no_init -exit slew_list.tcl, with SLEW_ODB, SLEW_SDC, SLEW_CORNER
# (slow or typ), SLEW_SPEF (the sign-off's parasitics of that corner) and
# SLEW_LIST, the file to which a line "clock PIN" or "data PIN" is added for
# each pin found. At typ, the register clock pins over CLOCK_SLEW_BOUND ns
# (0.145 by default, against the limit of 150 ps); at slow, every pin that
# the timer's own slew check fails.

set corner $::env(SLEW_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$cell_suffix.lib
}
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)

set list [open $::env(SLEW_LIST) a]
set found 0
if {$corner eq "typ"} {
    set bound [expr {[info exists ::env(CLOCK_SLEW_BOUND)] ? $::env(CLOCK_SLEW_BOUND) : 0.145}]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property $pin slew_max] > $bound} {
            puts $list "clock [get_full_name $pin]"
            incr found
        }
    }
} else {
    # The slew check's violators, read back from its report
    set report [file rootname $::env(SLEW_LIST)].$corner.rpt
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            puts $list "data $name"
            incr found
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 905 "slew_list.tcl: unread line in $report: $line"
        }
    }
    close $stream
}
close $list
utl::info FLW 906 "slew_list.tcl: $found pins over their bound at $corner"
