# Timing ECO on a routed database
#
# openroad -exit flow/common/eco.tcl, with ECO_ODB (the routed database),
# ECO_GUIDES (its global route guides), ECO_SDC, ECO_SPEF_SLOW and
# ECO_SPEF_FAST (the sign-off's parasitics of that database), ECO_LIBS_SLOW,
# ECO_LIBS_FAST, ECO_OUT (the database to write), ECO_THREADS, optionally
# ECO_PRE_REPAIR (a script to source before repair, for edits of the
# clock tree), ECO_BEFORE_FILL (a script to source once routed),
# ECO_SETUP_MARGIN, and the flow's DONT_USE_CELLS and FILL_CELLS.
# ECO_ROUTE_ALL = 1 routes the whole level again, globally and in detail,
# in place of the incremental reroute, with the level's routing settings
# (FASTROUTE_TCL, COMMON_FLOW and the variables that they read).
# Repair sees the sign-off's own extraction at both corners. Only the nets
# of cells that repair adds, resizes or moves are routed again.

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
read_guides $::env(ECO_GUIDES)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill*"]]} {
    remove_fillers
}
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"}]
if {!$route_all} {
    global_route -start_incremental
}

if {[info exists ::env(ECO_PRE_REPAIR)] && $::env(ECO_PRE_REPAIR) ne ""} {
    source $::env(ECO_PRE_REPAIR)
}

# Repair
# Slew and load first, because the sign-off's maximum-RC extraction gives
# some nets loads that the flow's estimates never showed. Setup and then
# hold keep a margin for the difference between this session and the
# sign-off's one-corner sessions. Nets that repair changes are timed here on
# estimates until they are extracted again, which read 0.42 ns optimistic on
# the decoder loop in the partition's first round, so the second round asks
# for more.
if {$::env(ECO_SETUP_MARGIN) eq ""} {
    utl::info FLW 993 "eco.tcl: no repair, routing only"
} else {
    repair_design -verbose

    # Macro pins
    # repair_design leaves an SRAM output over its pin's load limit, and an SRAM
    # input whose driver is far away over its slew limit, on a few long nets. A
    # buffer beside the pin takes the wire of every net of a macro pin that
    # reaches over 200 um. At the top this also serves the partitions' pins.
    set sram_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
    set reach [ord::microns_to_dbu 200.0]
    set sram_buffers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set far 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
                lassign [$other getAvgXY] other_found x y
                if {$other_found && abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
                    set far 1
                }
            }
            if {!$far} continue
            set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 12.0}]]
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            # insert_buffer crashes when it has to make up the names itself.
            set names [list -buffer_name eco_sram_buffer_$sram_buffers -net_name eco_sram_net_$sram_buffers]
            if {[$iterm isOutputSignal]} {
                insert_buffer -net [get_nets [$net getName]] -buffer_cell $sram_buffer -location $location {*}$names
            } else {
                insert_buffer -load_pins $pin -buffer_cell $sram_buffer -location $location {*}$names
            }
            incr sram_buffers
        }
    }
    utl::info FLW 991 "eco.tcl: $sram_buffers buffers beside macro pins"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
}
detailed_placement
check_placement

# Nets to route again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 990 "eco.tcl: [llength $touched] nets to route again"

if {$route_all} {
    # The incremental reroute of the top did not end within 20 minutes,
    # while a full global route takes under half a minute. Every signal
    # wire goes, and the detailed router routes the level from the new
    # guides.
    source $::env(FASTROUTE_TCL)
    source $::env(COMMON_FLOW)/layer_adjustments.tcl
    global_route -congestion_iterations 50 -verbose
    set wires 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
    }
    utl::info FLW 995 "eco.tcl: routed globally again, $wires wires removed"
} else {
    global_route -end_incremental
}
detailed_route -save_guide_updates -verbose 1
if {[repair_antennas]} {
    detailed_route -verbose 1
}

# Nets left without wires
# The antenna repair after detailed routing left nets that repair_design
# had split for fanout without guides, so the router skipped them (two
# nets in the partition's second round, three in its third). Each such net
# is built anew, with its pins moved to a new net of the same name, so that
# the incremental global route takes it as new, gives it guides, and the
# router routes it.
proc open_signal_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend found $net
    }
    return $found
}
set open_nets [open_signal_nets $block]
if {[llength $open_nets]} {
    utl::info FLW 992 "eco.tcl: [llength $open_nets] nets without wires: [lmap net $open_nets {$net getName}]"
    global_route -start_incremental
    foreach net $open_nets {
        set name [$net getName]
        set iterms [$net getITerms]
        set fresh [odb::dbNet_create $block ${name}_open]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
    }
    global_route -end_incremental -verbose
    detailed_route -verbose 1
}
set open_nets [open_signal_nets $block]
if {[llength $open_nets]} {
    write_db $::env(ECO_OUT).open.odb
    utl::error FLW 994 "eco.tcl: [llength $open_nets] nets still without wires: [lmap net $open_nets {$net getName}]"
}
check_antennas

if {[info exists ::env(ECO_BEFORE_FILL)] && $::env(ECO_BEFORE_FILL) ne ""} {
    source $::env(ECO_BEFORE_FILL)
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
