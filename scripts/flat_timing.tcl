# Flat timing of tpg_top with every partition linked as its netlist, one mode and corner a session
#
# sta -no_init -exit scripts/flat_timing.tcl, with the FLAT_* settings of mk/timing.mk in the environment.

set failed {}
proc result {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems] ([join [lrange $problems 0 4] {; }])"
        lappend ::failed $name
    } else {
        puts "PASS $name"
    }
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
puts "flat timing, mode $mode, corner $corner"

# Input files
set problems {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) \
        $::env(FLAT_SDC) $top_spef $partition_spef] {
    if {![file readable $file]} {
        lappend problems "missing $file"
    }
}
if {[llength $problems]} {
    result files $problems
    puts "FLAT FAIL $mode $corner: files"
    exit 1
}
result files {}

# Design
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
sta::redirect_string_begin
set status [catch {
    read_verilog $::env(FLAT_PARTITION_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design tpg_top
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$status} {
    result link [list $message]
    puts "FLAT FAIL $mode $corner: link"
    exit 1
}
if {[info exists ::env(FLAT_BREAK)] && $::env(FLAT_BREAK) ne ""} {
    source $::env(FLAT_BREAK)
}

# Linking
# The reader makes a black box of any module or cell that it can't find, and
# leaves a connection to a missing port open, with a warning only. Every
# warning counts, and every leaf must have a Liberty cell.
set problems {}
foreach line [split $link_log "\n"] {
    if {[string match "*Warning*" $line]} {
        lappend problems [string trim $line]
    }
}
set leaves [sta::network_leaf_instances]
foreach instance $leaves {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend problems "[get_full_name $instance] ([[$instance cell] name]) is not linked"
    }
}
foreach name $partitions {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
        lappend problems "$name is missing"
    } elseif {[$instance is_leaf]} {
        lappend problems "$name is a leaf, not the partition netlist"
    }
}
foreach instance [get_cells -filter "ref_name == tpg_partition" *] {
    if {[get_full_name $instance] ni $partitions} {
        lappend problems "[get_full_name $instance] is a partition outside the list"
    }
}
puts "leaf instances [llength $leaves]"
result link $problems

# Parasitics
# Warnings of the SPEF reader (a net or pin it can't find) mean that the
# netlist and the SPEF come from different databases, so they count as
# problems.
set problems {}
if {$top_spef eq "" || $partition_spef eq ""} {
    puts "NOTE: no parasitics were read, so every figure below is without wire delay and wire load"
    lappend problems "no SPEF given"
} else {
    sta::redirect_string_begin
    set status [catch {
        read_spef $top_spef
        foreach name $partitions {
            read_spef -path $name $partition_spef
        }
    } message]
    set spef_log [sta::redirect_string_end]
    puts -nonewline $spef_log
    if {$status} {
        lappend problems $message
    }
    foreach line [split $spef_log "\n"] {
        if {[string match "*Warning*" $line] || [string match "*Error*" $line]} {
            lappend problems [string trim $line]
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set report [open $::env(FLAT_OUTPUT).unannotated w]
    puts $report $annotation
    close $report

    # A driver with nothing to drive (a clock tree's dummy load, an unused
    # input bit) has no wire to annotate and is not counted.
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        set pin [sta::find_pin $name]
        set loaded [expr {$pin eq "NULL"}]
        if {!$loaded && [$pin net] ne "NULL"} {
            set pins [[$pin net] connected_pin_iterator]
            while {[$pins has_next]} {
                if {[[$pins next] is_load]} {
                    set loaded 1
                    break
                }
            }
            $pins finish
        }
        if {$loaded} {
            lappend unannotated $name
        }
    }
    puts "drivers without full parasitics [llength $unannotated], in $::env(FLAT_OUTPUT).unannotated"
    if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_MAX)} {
        lappend problems "[llength $unannotated] drivers without full parasitics, over $::env(FLAT_UNANNOTATED_MAX), [lindex $unannotated 0] first"
    }
}
result parasitics $problems

# Constraints
# The mode's SDC measures the mean register arrival for its port delays
# once the tree is built, here over the flat design.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_PARTITION_SDC)] && $::env(FLAT_PARTITION_SDC) ne ""} {
    source $::env(FLAT_PARTITION_SDC)
}
if {[info exists ::env(FLAT_SDC_EXTRA)] && $::env(FLAT_SDC_EXTRA) ne ""} {
    read_sdc $::env(FLAT_SDC_EXTRA)
}
set_propagated_clock [all_clocks]

# Slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "setup_slack_ns %.3f  tns_ns %.3f  failing_endpoints %d" $setup $setup_tns $setup_failing]
puts [format "hold_slack_ns %.3f  tns_ns %.3f  failing_endpoints %d" $hold $hold_tns $hold_failing]
result setup [expr {$setup < 0 ? [list [format "worst %.3f ns on %d endpoints" $setup $setup_failing]] : {}}]
result hold [expr {$hold < 0 ? [list [format "worst %.3f ns on %d endpoints" $hold $hold_failing]] : {}}]

# Failing endpoints by the block that holds them
foreach side {max min} {
    set blocks {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_full_name [get_property $path endpoint]]
        set owner [lindex [split $pin /] 0]
        if {$owner ni $partitions} {
            set owner top
        }
        dict incr blocks $owner
    }
    dict for {owner count} $blocks {
        puts [format "  %s failing in %-8s %6d" [expr {$side eq "max" ? "setup" : "hold"}] $owner $count]
    }
}

# Clock tree
source [file join [file dirname [info script]] clock_report.tcl]

# Worst paths
set paths $::env(FLAT_OUTPUT).paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $paths
report_clock_latency -clock [all_clocks] -digits 3 >> $paths
puts "worst paths in $paths"

# Verdict
# With FLAT_EXPECT, a damaged input, the session passes only if every
# listed check failed.
if {[info exists ::env(FLAT_EXPECT)] && $::env(FLAT_EXPECT) ne ""} {
    set missed {}
    foreach name [split $::env(FLAT_EXPECT) ,] {
        if {$name ni $failed} {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        puts "FLAT FAIL $mode $corner: damage not found by [join $missed {, }]"
        exit 1
    }
    puts "FLAT PASS $mode $corner: [join [split $::env(FLAT_EXPECT) ,] {, }] failed as expected"
    exit 0
}
if {[llength $failed]} {
    puts "FLAT FAIL $mode $corner: [join $failed {, }]"
    exit [expr {$::env(FLAT_CHECK) ? 1 : 0}]
}
puts "FLAT PASS $mode $corner"
