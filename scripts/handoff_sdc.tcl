# Hand-off SDC of one mode at one corner, with every value written out
#
# openroad -no_init -exit scripts/handoff_sdc.tcl, with HANDOFF_SDC_ODB (the
# routed level), HANDOFF_SDC_SPEF (the corner's extraction), HANDOFF_SDC_CORNER
# (slow, fast or typ), HANDOFF_SDC_SOURCE (the mode's SDC), HANDOFF_SDC_OUT and
# HANDOFF_SDC_FIGURES in the environment. HANDOFF_SDC_LIBS adds the views of
# hardened blocks for the corner.
#
# The mode's SDC is sourced as the sign-off sources it, with the tree built.
# Every constraint command that it runs is written out with its numbers as
# evaluated, its objects named and the comments above it in the source, so
# each exception keeps its reason. A list that came straight from a query
# keeps that query.

set corner $::env(HANDOFF_SDC_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set project [file normalize [file dirname [info script]]/..]
set source_sdc [file normalize $::env(HANDOFF_SDC_SOURCE)]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}
if {[info exists ::env(HANDOFF_SDC_LIBS)]} {
    foreach lib $::env(HANDOFF_SDC_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(HANDOFF_SDC_ODB)
read_spef $::env(HANDOFF_SDC_SPEF)

# Words of a recorded command
proc is_objects {word} {
    if {![llength $word]} {
        return 0
    }
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(Port|Pin|Instance|Net|Clock|LibertyCell)$} $item]} {
            return 0
        }
    }
    return 1
}

# Long lists go on continuation lines inside the braces.
proc name_list {names} {
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length $line] + [string length $name] > 90} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    if {[llength $lines] == 1} {
        return "{$line}"
    }
    return "{ \\\n    [join $lines " \\\n    "]}"
}

# Ports that make up a whole bus are named by the bus.
proc bus_names {names} {
    set bits [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
            dict incr bits $bus
        }
    }
    set result {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]
                && [dict get $bits $bus] == [llength [handoff_query_get_ports -quiet "$bus\[*\]"]]} {
            if {"$bus\[*\]" ni $result} {
                lappend result "$bus\[*\]"
            }
        } else {
            lappend result $name
        }
    }
    return $result
}

proc object_query {objects} {
    if {[dict exists $::queries $objects]} {
        return [dict get $::queries $objects]
    }
    set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells}
    set kind [sta::object_type [lindex $objects 0]]
    set names {}
    foreach object $objects {
        if {[sta::object_type $object] ne $kind} {
            error "handoff_sdc.tcl: one argument mixes [sta::object_type $object] and $kind objects"
        }
        lappend names [get_full_name $object]
    }
    if {$kind eq "Port"} {
        set names [bus_names $names]
    }
    return "\[[dict get $kinds $kind] [name_list $names]\]"
}

proc plain_word {word} {
    if {[is_objects $word]} {
        return [object_query $word]
    }
    if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} {
        return $word
    }
    return [name_list $word]
}

proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::source_sdc} {
            return [dict get $frame line]
        }
    }
    return 0
}

# Recording
# Queries are remembered by the objects that they returned, and constraint
# commands by their source line and words. OpenSTA reads the command of
# every frame as a list, so each call is built as a list first.
set queries [dict create]
set recorded {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set constraint_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_timing_derate set_case_analysis set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_clock_gating_check set_sense set_logic_zero set_logic_one
}
foreach command $query_commands {
    rename $command handoff_query_$command
    proc $command {args} [string map [list COMMAND $command] {
        set call [linsert $args 0 handoff_query_COMMAND]
        set objects [uplevel 1 $call]
        if {[llength $objects] && ![dict exists $::queries $objects]} {
            set words [list COMMAND]
            foreach word $args {
                lappend words [plain_word $word]
            }
            dict set ::queries $objects "\[[join $words " "]\]"
        }
        return $objects
    }]
}
foreach command $constraint_commands {
    rename $command handoff_original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set words [list COMMAND]
        foreach word $args {
            lappend words [plain_word $word]
        }
        lappend ::recorded [list [source_line] [join $words " "]]
        set call [linsert $args 0 handoff_original_COMMAND]
        uplevel 1 $call
    }]
}

# A constraint command outside the list would be left out of the file, so
# the source may run none.
set file [open $source_sdc]
set number 0
while {[gets $file text] >= 0} {
    incr number
    if {[regexp {^\s*((set|create|unset|remove|group)_\w+)} $text -> command] && $command ni $constraint_commands} {
        utl::error FLW 948 "handoff_sdc.tcl: [file tail $source_sdc] line $number runs $command, which is not written out"
    }
}
close $file

set ::clock_tree_built 1
if {[catch {source $source_sdc} message]} {
    puts $::errorInfo
    exit 1
}

foreach command $constraint_commands {
    rename $command ""
    rename handoff_original_$command $command
}
foreach command $query_commands {
    rename $command ""
    rename handoff_query_$command $command
}

# Reference of the port budgets
# at_mean_arrival has named, for each clock, the register nearest the mean
# arrival at this corner, and has propagated the clocks.
set references [dict create]
foreach entry $recorded {
    if {[regexp {^set_(input|output)_delay .*-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} \
            [lindex $entry 1] -> direction clock pin]} {
        dict set references $clock $pin
    }
}
set propagated {}
foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
        lappend propagated [get_name $clock]
    }
}

# Comments above a source line, found on the way up past any plain Tcl that
# builds lists, as far as a blank line or the constraint before. The flag
# says whether a blank line ends them, so that the paragraph is kept.
set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file
proc comments_above {line} {
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::lines $index]]
        if {$text eq ""} {
            return [list 1 $block]
        }
        if {[string index $text 0] eq "#"} {
            set block [linsert $block 0 $text]
        } elseif {[regexp {^(set_|create_)} $text]} {
            return [list 0 $block]
        }
    }
    return [list 1 $block]
}

set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# Generated by scripts/handoff_sdc.tcl from [string range $source_sdc [string length $project/] end]\
    at the $corner corner ($cell_suffix)"
puts $out "# Each value is the one that the mode's constraints take on this layout at this corner. Read it"
puts $out "# with the corner's Liberty, the hand-off netlist and the corner's SPEF."
set shown {}
foreach entry $recorded {
    lassign $entry line text
    if {$line} {
        lassign [comments_above $line] paragraph block
        if {[llength $block] && $block ni $shown} {
            if {$paragraph} {
                puts $out ""
            }
            puts $out [join $block "\n"]
            lappend shown $block
        }
    }
    dict for {clock pin} $references {
        if {[regexp "^set_(input|output)_delay .*-clock $clock -reference_pin" $text] && ![info exists announced($clock)]} {
            set announced($clock) 1
            puts $out "# The delays against $clock count from its arrival at the register nearest the mean"
            puts $out [format "# arrival of %s at its registers, %.3f ns at this corner: %s." \
                $clock [mean_clock_arrival $clock] $pin]
        }
    }
    puts $out $text
    if {[regexp {^create_clock .*-name (\S+)} $text -> clock] && $clock in $propagated} {
        puts $out "# The layout has its clock tree."
        puts $out "set_propagated_clock \[get_clocks $clock\]"
    }
}
close $out

# Figures that the read-back must find again: the worst slack and total
# negative slack of each side, and the worst slack of each side at every
# signal port, which its delays set
set figures [open $::env(HANDOFF_SDC_FIGURES) w]
foreach side {max min} {
    puts $figures [format "%s %.4f %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set words [list port [get_full_name $port]]
    foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side]
        }
        lappend words [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $figures [join $words " "]
}
close $figures
utl::info FLW 949 "handoff_sdc.tcl: [llength $recorded] constraints of [file tail $source_sdc] at $corner\
    in [file tail $::env(HANDOFF_SDC_OUT)]"
