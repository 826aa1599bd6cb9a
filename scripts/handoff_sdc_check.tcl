# Read a hand-off SDC back in a plain OpenSTA session, with the hand-off files alone
#
# sta -no_init -exit scripts/handoff_sdc_check.tcl, with HANDOFF_CHECK_CORNER
# (slow, fast or typ), HANDOFF_CHECK_NETLIST, HANDOFF_CHECK_TOP (its module),
# HANDOFF_CHECK_SPEF, HANDOFF_CHECK_SDC and HANDOFF_CHECK_FIGURES (what
# handoff_sdc.tcl found with the mode's own SDC) in the environment.
# HANDOFF_CHECK_LIBS adds the views of hardened blocks for the corner.
#
# make fails the read-back on any warning or error in this session's log, so
# a name that matches nothing fails it too. The figures below must also match
# the source SDC's within 1 ps.

set corner $::env(HANDOFF_CHECK_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set sdc [file tail $::env(HANDOFF_CHECK_SDC)]

set failed [catch {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
    }
    if {[info exists ::env(HANDOFF_CHECK_LIBS)]} {
        foreach lib $::env(HANDOFF_CHECK_LIBS) {
            read_liberty $lib
        }
    }
    read_verilog $::env(HANDOFF_CHECK_NETLIST)
    link_design $::env(HANDOFF_CHECK_TOP)
    read_spef $::env(HANDOFF_CHECK_SPEF)
    read_sdc $::env(HANDOFF_CHECK_SDC)
    report_checks -path_delay max -digits 4
    report_checks -path_delay min -digits 4
} message]
if {$failed} {
    puts "Error: $message"
    puts "FAIL handoff_sdc_check.tcl: $sdc does not read back"
    exit 1
}

# Figures of the source SDC
set file [open $::env(HANDOFF_CHECK_FIGURES)]
set expected [split [string trim [read $file]] "\n"]
close $file
proc differs {found source} {
    if {$found eq "none" || $source eq "none"} {
        return [expr {$found ne $source}]
    }
    return [expr {abs($found - $source) > 0.001}]
}
set missed {}
set sides 0
set ports 0
foreach line $expected {
    set words [split $line " "]
    if {[lindex $words 0] in {max min}} {
        lassign $words side source_worst source_total
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        puts [format "%s: worst slack %.4f ns (source %s), total negative slack %.4f ns (source %s)" \
            $side $worst $source_worst $total $source_total]
        if {[differs $worst $source_worst] || [differs $total $source_total]} {
            lappend missed $side
        }
        incr sides
    } elseif {[lindex $words 0] eq "port"} {
        lassign $words keyword name source_max source_min
        set port [get_ports $name]
        set found {}
        foreach side {max min} {
            if {[get_property $port direction] eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side]
            }
            lappend found [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        if {[differs [lindex $found 0] $source_max] || [differs [lindex $found 1] $source_min]} {
            puts "$name: slack [join $found { and }] ns, source $source_max and $source_min ns"
            lappend missed $name
        }
        incr ports
    }
}
if {$sides != 2 || !$ports} {
    puts "FAIL handoff_sdc_check.tcl: $::env(HANDOFF_CHECK_FIGURES) lacks the figures of a side or of the ports"
    exit 1
}
puts "$ports ports compared"
if {[llength $missed]} {
    puts "FAIL handoff_sdc_check.tcl: $sdc times the netlist unlike its source ([join $missed {, }])"
    exit 1
}
puts "PASS handoff_sdc_check.tcl: $sdc reads back and times the netlist as its source does"
