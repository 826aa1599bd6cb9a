# Setup slack of one routed database on the flow's estimates and on the sign-off's extraction
#
# openroad -no_init -exit scripts/rc_compare.tcl, with in the environment:
#   COMPARE_ODB       the routed database
#   COMPARE_SPEF      the sign-off's SPEF of it, at the corner of COMPARE_LIBS
#   COMPARE_RC        the calibrated RC file (flow/common/rc_calibrated.tcl)
#   COMPARE_SDC       constraints; a sign-off's effective.sdc wants COMPARE_SDC_CAP=fF
#   COMPARE_LIBS      Liberty files of the corner
#   COMPARE_SIGNOFF   the sign-off's setup.rpt of the same database and corner
#   COMPARE_OUT       a folder for the table and the path reports
# and optionally COMPARE_PLATFORM_RC (the platform's setRC.tcl), COMPARE_GUIDES
# (route, the default: a new global route in this session; db: the guides in
# the database; or a guide file, both of which OpenROAD warns against for
# estimates, GRT-0008), COMPARE_SDC_CAP (pF), COMPARE_ENDPOINTS (the decoder
# loop's endpoints) and COMPARE_THREADS (4).

proc fail {message} {
    puts "Error: rc_compare: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# Inputs
set odb [setting COMPARE_ODB]
set spef [setting COMPARE_SPEF]
set calibrated [setting COMPARE_RC]
set sdc [setting COMPARE_SDC]
set libs [setting COMPARE_LIBS]
set signoff_report [setting COMPARE_SIGNOFF]
set out [setting COMPARE_OUT]
set platform [setting COMPARE_PLATFORM_RC $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set guides [setting COMPARE_GUIDES route]
set endpoints [setting COMPARE_ENDPOINTS {g_lane[*].u_lane.u_decoder.count[*]*/D}]
foreach file [concat $odb $spef $calibrated $sdc $libs $signoff_report $platform] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$guides ni {route db} && ![file readable $guides]} {
    fail "cannot read $guides"
}
file mkdir $out

# The sign-off's worst path of the clk group
set stream [open $signoff_report]
set text [read $stream]
close $stream
set signoff_slack ""
foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[regexp {\nPath Group: clk\nPath Type: max\n} $block]
            && [regexp {^ (\S+).*\nEndpoint: (\S+).*\s(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> signoff_start signoff_end signoff_slack]} {
        break
    }
}
if {![string is double -strict $signoff_slack]} {
    fail "no path of group clk with a slack in $signoff_report"
}
puts "rc_compare: sign-off worst clk path $signoff_start to $signoff_end, slack $signoff_slack"

# Design and constraints, as the sign-off times them
set_thread_count [setting COMPARE_THREADS 4]
foreach lib $libs {
    read_liberty $lib
}
read_db $odb
set_cmd_units -capacitance [setting COMPARE_SDC_CAP pF]
read_sdc $sdc
set_cmd_units -capacitance pF
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set loop_pins [get_pins -quiet $endpoints]
if {![llength $loop_pins]} {
    fail "no pin matches $endpoints"
}
set signoff_from [get_cells -quiet $signoff_start]
set signoff_to [get_cells -quiet $signoff_end]
if {![llength $signoff_from] || ![llength $signoff_to]} {
    fail "the sign-off's path $signoff_start to $signoff_end is not in $odb"
}

# Slack, worst first, and the path split into launch, cells, wires and required time
proc split_path {path_end} {
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set cells 0.0
    set wires 0.0
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "output"} {
            set cells [expr {$cells + $arrival - $previous}]
        } else {
            set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
    }
    set required [sta::time_sta_ui [$path_end data_required_time]]
    return [list $launch $cells $wires $required [get_property $path_end slack]]
}

set rows {}
proc measure {method} {
    global loop_pins signoff_from signoff_to out rows
    set partition [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    # Each search frees the paths of the one before, so every path is read at once.
    set loop_path [lindex [find_timing_paths -path_delay max -to $loop_pins -group_path_count 1] 0]
    if {$loop_path eq ""} {
        fail "$method: no path to the decoder loop's endpoints"
    }
    set loop [get_property $loop_path slack]
    set same_path [lindex [find_timing_paths -path_delay max -from $signoff_from -to $signoff_to -group_path_count 1] 0]
    if {$same_path eq ""} {
        fail "$method: no path from $signoff_from to $signoff_to"
    }
    set split [split_path $same_path]
    foreach value [list $partition $tns $loop {*}$split] {
        if {![string is double -strict $value] || abs($value) > 1000.0} {
            fail "$method: slack $value cannot be read"
        }
    }
    set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    lappend rows [list $method $loop $partition $tns $failing {*}$split]
    report_checks -path_delay max -to $loop_pins -format full_clock_expanded -fields {cap slew fanout} -digits 4 \
        > $out/$method.rpt
    report_checks -path_delay max -from $signoff_from -to $signoff_to -fields {cap slew fanout} -digits 4 \
        >> $out/$method.rpt
    puts [format "rc_compare: %-22s decoder loop %8.3f ns, partition %8.3f ns" $method $loop $partition]
}

# Global routes for the estimates
# A routed net keeps the global router from routing it again, so route mode
# takes every signal wire out of this session's copy first.
set block [ord::get_db_block]
if {$guides eq "route"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 METAL3_ADJUSTMENT 0.5 UPPER_ADJUSTMENT 0.15} {
        if {![info exists ::env($name)]} {
            set ::env($name) $value
        }
    }
    source [file dirname [file normalize [info script]]]/../flow/common/fastroute.tcl
    global_route -congestion_iterations 30
} else {
    set guide_file $out/guides.txt
    set stream [open $guide_file w]
    if {$guides eq "db"} {
        foreach net [$block getNets] {
            set boxes [$net getGuides]
            if {![llength $boxes]} continue
            puts $stream "[$net getName]\n("
            foreach guide $boxes {
                set box [$guide getBox]
                puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
            }
            puts $stream ")"
        }
    } else {
        # Nets that a later ECO took out are left out.
        set source [open $guides]
        set keep 1
        set expect_name 1
        while {[gets $source line] >= 0} {
            if {$expect_name} {
                set keep [expr {[$block findNet $line] ne "NULL"}]
                set expect_name 0
            } elseif {$line eq ")"} {
                set expect_name 1
            }
            if {$keep} {
                puts $stream $line
            }
        }
        close $source
    }
    close $stream
    read_guides $guide_file
}
if {![grt::have_routes]} {
    fail "no global routes from $guides"
}

# Estimates, platform RC and then calibrated RC
foreach {label file} [list platform $platform calibrated $calibrated] {
    source $file
    estimate_parasitics -placement
    measure ${label}_placement
    estimate_parasitics -global_routing
    measure ${label}_global_route
}

# Sign-off extraction
# The session must time the sign-off's own worst path as the sign-off did,
# and the differences are taken against it.
read_spef $spef
measure signoff_spef
lassign [lindex $rows end] - reference_loop reference_partition
set session [lindex $rows end end]
if {abs($session - $signoff_slack) > 0.002} {
    fail "this session reads $session ns on the sign-off's worst path, the sign-off $signoff_slack ns"
}

# Table
set stream [open $out/compare.txt w]
puts $stream [format "%-24s %8s %8s %8s %8s %8s %7s   %s" method loop_ns diff_ns part_ns diff_ns tns_ns failing \
    "sign-off's path: launch cells wires required slack (ns)"]
foreach row $rows {
    lassign $row method loop partition tns failing launch cells wires required slack
    puts $stream [format "%-24s %8.3f %+8.3f %8.3f %+8.3f %8.2f %7d   %.3f %.3f %.3f %.3f %.3f" \
        $method $loop [expr {$loop - $reference_loop}] $partition [expr {$partition - $reference_partition}] \
        $tns $failing $launch $cells $wires $required $slack]
}
close $stream
puts "rc_compare: table in $out/compare.txt"
