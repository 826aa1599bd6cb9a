# Timing ECO on a routed database
#
# openroad -exit eco.tcl, with ECO_ODB (the routed database), ECO_SDC,
# ECO_SPEF_SLOW and ECO_SPEF_FAST (the sign-off's parasitics of that
# database), ECO_LIBS_SLOW, ECO_LIBS_FAST, ECO_OUT (the database to write),
# ECO_THREADS, ECO_SETUP_MARGIN (empty: no repair), the flow's
# DONT_USE_CELLS and FILL_CELLS, and the level's global-route settings
# (FASTROUTE_TCL, COMMON_FLOW and the variables that they read). Optional:
#   ECO_GUIDES        the global route's guide file, or "db" for the guides
#                     that the database holds (incremental reroute only)
#   ECO_PRE_REPAIR    a script to source before repair, for edits of the
#                     clock tree
#   ECO_SEQUENCE      repair_timing's moves for setup
#   ECO_SETUP_REPAIR  0 leaves setup repair out and keeps the rest (default 1)
#   ECO_BEFORE_FILL   a script to source once routed
#   ECO_REROUTE       incremental (default), global or all, below;
#                     ECO_ROUTE_ALL = 1 is all
#   ECO_REMOVE_CHAINS 0 keeps the single-load rebuffer cells (default 1)
#   ECO_DESIGN_MARGIN repair_design's slew and load margin, in percent
#   ECO_REMOVE_DIODES 1 takes the antenna repair's diodes out before repair
# Repair sees the sign-off's own extraction at both corners. The make
# targets run a copy of this script in the work folder, since OpenROAD reads
# a script as it goes and an edit during a run breaks it.

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Reroute: incremental (the global router's incremental mode), global (a
# global route of the changed nets, every other wire kept) or all (as
# global, then every wire but the clock nets' goes)
set reroute incremental
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"} {
    set reroute all
}
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
    set reroute $::env(ECO_REROUTE)
}
if {$reroute ni {incremental global all}} {
    utl::error FLW 998 "eco.tcl: ECO_REROUTE is $reroute, not incremental, global or all"
}
set route_all [expr {$reroute ne "incremental"}]
source $::env(COMMON_FLOW)/rc_calibrated.tcl

# Guides
# The incremental reroute starts from the routed nets' guides: the flow's
# guide file, or the database's own, which the earlier rounds kept up to
# date. On the flow's file repair stopped in the partition's third round on
# a net whose pins an earlier round had changed (RSZ-0074). Nets that an
# earlier round took out are left out in either case.
if {!$route_all} {
    set guide_file [file rootname $::env(ECO_OUT)].guide
    set stream [open $guide_file w]
    set guided 0
    if {$::env(ECO_GUIDES) eq "db"} {
        foreach net [$block getNets] {
            set guides [$net getGuides]
            if {![llength $guides]} continue
            puts $stream [$net getName]
            puts $stream "("
            foreach guide $guides {
                set box [$guide getBox]
                puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
            }
            puts $stream ")"
            incr guided
        }
    } else {
        set source [open $::env(ECO_GUIDES)]
        set keep 1
        set expect_name 1
        while {[gets $source line] >= 0} {
            if {$expect_name} {
                set keep [expr {[$block findNet $line] ne "NULL"}]
                incr guided $keep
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
    utl::info FLW 996 "eco.tcl: guides of $guided nets from $::env(ECO_GUIDES)"
    read_guides $guide_file
}
source $::env(FASTROUTE_TCL)
source $::env(COMMON_FLOW)/layer_adjustments.tcl

# Cells and nets as routed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill*"]]} {
    remove_fillers
}

if {!$route_all} {
    global_route -start_incremental
}

# Stale guides
# Repair builds a buffer tree from a net's global route, and stops when the
# route misses one of the net's pins (RSZ-0074). The flow's guide file holds
# the nets as the flow routed them: the second partition round of the clean
# build cb2 stopped on net29723, which the first round had given new loads
# (a route to 1 of its 7 pins), and the database's own guides left such a
# net in the third round of cb1 (net23846, 2 of 6). Every signal net with two
# pins or more whose guides miss a pin, or that has none, is marked for the
# incremental router by taking one of its pins off and on again, and routed
# again here, before the parasitics are read.
proc guides_miss_pin {net} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {![llength $boxes]} {
        return 1
    }
    set points [lmap iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        list $x $y
    }]
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    foreach point $points {
        lassign $point x y
        set inside 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 1
        }
    }
    return 0
}
if {!$route_all} {
    set stale 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
        if {![guides_miss_pin $net]} continue
        if {[llength [$net getGuides]]} {
            incr stale
        } else {
            incr unguided
        }
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 946 "eco.tcl: $stale nets whose guides miss a pin and $unguided without guides, routed again"
    if {$stale + $unguided} {
        global_route -end_incremental
        global_route -start_incremental
    }
}

if {[info exists ::env(ECO_PRE_REPAIR)] && $::env(ECO_PRE_REPAIR) ne ""} {
    source $::env(ECO_PRE_REPAIR)
}

# Parasitics
# For a full reroute, placement estimates come first, so that the nets that
# repair changes are timed on them rather than on wire-load models
# (EST-0027), after every edit above, since repair refuses estimates that an
# edit has left stale (EST-0104). The incremental reroute keeps the
# wire-load models for changed nets, as the partition's rounds ran: with
# the global router in incremental mode, placement estimates there end in
# EST-0104 too. The sign-off's extraction then stands for every net as
# routed.
if {$route_all} {
    estimate_parasitics -placement
}
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)

# Repair
# Slew and load first, because the sign-off's maximum-RC extraction gives
# some nets loads that the flow's estimates never showed. Setup and then
# hold keep a margin for the difference between this session and the
# sign-off's one-corner sessions. Nets that repair changes are timed here on
# estimates until they are extracted again, which read 0.42 ns optimistic on
# the decoder loop in the partition's first round, so the second round asks
# for more.
proc single_load_rebuffers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set nets [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            $iterm getNet
        }]
        if {"NULL" in $nets || [llength $nets] != 2} continue
        if {[lsearch -exact [lmap net $nets {$net getSigType}] CLOCK] >= 0} continue
        set output [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getNet
        }] 0]
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads == 1} {
            lappend found [$inst getName]
        }
    }
    return $found
}
set design_margin {}
if {[info exists ::env(ECO_DESIGN_MARGIN)] && $::env(ECO_DESIGN_MARGIN) ne ""} {
    set design_margin [list -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)]
}
if {$::env(ECO_SETUP_MARGIN) eq ""} {
    utl::info FLW 993 "eco.tcl: no repair, routing only"
} else {
    # Rebuffer chains
    # The top's first round left 31 single-load rebuffer cells in series on
    # its worst path, about 3.4 ns that setup repair had strung there. They
    # go before repair. remove_buffers with an empty or unmatched list takes
    # out every buffer, the clock tree's too, so the list is checked first and
    # the count of cells afterwards.
    if {![info exists ::env(ECO_REMOVE_CHAINS)] || $::env(ECO_REMOVE_CHAINS) ne "0"} {
        set names [single_load_rebuffers $block]
        set chain_cells {}
        foreach name $names {
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} {
                utl::error FLW 989 "eco.tcl: rebuffer cell $name matches [llength $cell] cells in the timer, not one"
            }
            lappend chain_cells $cell
        }
        if {[llength $chain_cells]} {
            set count [llength [$block getInsts]]
            remove_buffers {*}$chain_cells
            set removed [expr {$count - [llength [$block getInsts]]}]
            if {$removed > [llength $chain_cells]} {
                utl::error FLW 988 "eco.tcl: remove_buffers took $removed cells for a list of [llength $chain_cells]"
            }
            utl::info FLW 987 "eco.tcl: $removed of [llength $chain_cells] single-load rebuffer cells removed"
        } else {
            utl::info FLW 987 "eco.tcl: no single-load rebuffer cells"
        }
    }

    # Antenna diodes
    # OpenROAD counts a diode as a load and the sign-off does not, so a net
    # of eight loads with a diode is over the fanout limit for
    # repair_design, which split 17 such nets of the routed partition with
    # buf_1 cells, up to 0.9 ns each, on the decoder loop. With
    # ECO_REMOVE_DIODES = 1 the antenna repair's diodes go before repair,
    # and this session's own antenna rounds put back what the new wires
    # need. The diodes beside a block's pins stay.
    if {[info exists ::env(ECO_REMOVE_DIODES)] && $::env(ECO_REMOVE_DIODES) eq "1"} {
        set diodes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![string match block_diode_* [$inst getName]]} {
                lappend diodes [$inst getName]
            }
        }
        foreach name $diodes {
            delete_instance [get_cells $name]
        }
        utl::info FLW 984 "eco.tcl: [llength $diodes] antenna diodes removed before repair"
    }

    # Port buffers
    # Every switching input port meets one buffer before any logic. A scan
    # input that the stitching joined to its first flop directly (scan_in[0]
    # of run p12) gets one beside its pin. Antenna diodes on the port's net
    # are not loads here.
    set port_buffer [lindex [get_lib_cells */sg13g2_buf_2] 0]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [get_clocks -quiet [$bterm getName]]]} continue
        set loads [lmap iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            $iterm getInst
        }]
        if {![llength $loads]} continue
        if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[lindex $loads 0] getMaster] getName]]} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            utl::error FLW 979 "eco.tcl: port [$bterm getName] has no pin"
        }
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
        # insert_buffer takes the port's diode along to the loads; it goes
        # back beside the pin, where the net across the block's edge ends.
        # The port's net is looked up again, since insert_buffer may leave
        # the port on a new net.
        set net [$bterm getNet]
        set buffer [lindex [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm getInst
        }] 0]
        set inside [[$buffer findITerm X] getNet]
        foreach iterm [$inside getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        utl::info FLW 978 "eco.tcl: buffer [$buffer getName] behind port [$bterm getName]"
        incr port_buffers
    }

    repair_design {*}$design_margin -verbose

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
            # The buffer goes 12 um out from the macro edge nearest the pin.
            set box [$inst getBBox]
            set x [ord::dbu_to_microns $pin_x]
            set y [ord::dbu_to_microns $pin_y]
            set edges [list [expr {$pin_y - [$box yMin]}] [list $x [expr {$y - 12.0}]] \
                [expr {[$box yMax] - $pin_y}] [list $x [expr {$y + 12.0}]] \
                [expr {$pin_x - [$box xMin]}] [list [expr {$x - 12.0}] $y] \
                [expr {[$box xMax] - $pin_x}] [list [expr {$x + 12.0}] $y]]
            set location [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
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
    # The third partition round keeps to sizing and pin swaps: removing or
    # adding a buffer there rebuilds a net from its global route, and
    # stopped on RSZ-0074.
    set sequence {}
    if {[info exists ::env(ECO_SEQUENCE)] && $::env(ECO_SEQUENCE) ne ""} {
        set sequence [list -sequence $::env(ECO_SEQUENCE)]
    }
    # repair_design and the buffers above changed nets inside this session,
    # so the incremental router routes them before setup repair reads their
    # routes. Should setup repair still stop, the run goes on with a
    # warning: the sign-off judges setup, and a later round repairs again.
    if {!$route_all} {
        global_route -end_incremental
        global_route -start_incremental
    }
    # A round whose own edits mend setup (ECO_SETUP_REPAIR = 0) leaves
    # setup repair out: the nets that such an edit moved keep their old
    # extraction here, so repair would see the old misses and act on them.
    if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR) eq "0"} {
        utl::info FLW 943 "eco.tcl: no setup repair"
    } elseif {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$sequence -verbose} message]} {
        utl::warn FLW 947 "eco.tcl: setup repair stopped: $message"
    }
    utl::info FLW 986 "eco.tcl: [llength [single_load_rebuffers $block]] single-load rebuffer cells after setup repair"

    # Routes again before the second repair
    # Sizing and pin swaps move pins off their nets' global routes, and
    # repair_design builds its buffer trees from those routes: the clean
    # build's third round stopped there with RSZ-0074 (routes to 2 of a
    # net's 6 pins). The incremental router routes the changed nets again
    # first. Should a repair still stop, the run goes on with a warning,
    # since the sign-off judges the electrical limits and hold anyway.
    if {!$route_all} {
        global_route -end_incremental
        global_route -start_incremental
    }

    # Setup repair upsizes and clones into loads and fanout that the first
    # repair_design had cleared.
    if {[catch {repair_design {*}$design_margin -verbose} message]} {
        utl::warn FLW 944 "eco.tcl: repair_design after setup repair stopped: $message"
    }
    if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} message]} {
        utl::warn FLW 945 "eco.tcl: hold repair stopped: $message"
    }

    # Diodes at macro-pin buffers
    # A buffer beside a macro input ends a long net at a small gate, which
    # the antenna rule then judges on the whole wire (pair_bist_addr[3] at
    # a ratio of 1,063 after the top's first round, which three rounds of
    # repair_antennas left). A diode beside every such cell, on its input
    # net, goes in before routing. The diode's 2 um2 lifts the net's limit
    # far above any ratio here.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set near [ord::microns_to_dbu 40.0]
    set diodes 0
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal] || [[[$driver getInst] getMaster] isBlock]} continue
                lassign [$driver getAvgXY] found x y
                if {!$found || abs($x - $pin_x) + abs($y - $pin_y) > $near} continue
                set cell [$driver getInst]
                foreach input [$cell getITerms] {
                    if {![$input isInputSignal]} continue
                    set feed [$input getNet]
                    if {$feed eq "NULL" || [$feed getSigType] ne "SIGNAL"} continue
                    lassign [$input getAvgXY] found cell_x cell_y
                    set far 0
                    set guarded 0
                    foreach other [$feed getITerms] {
                        lassign [$other getAvgXY] other_found x y
                        if {!$other_found} continue
                        set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                        if {[$other isOutputSignal] && $distance > $reach} {
                            set far 1
                        }
                        if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL" && $distance <= $near} {
                            set guarded 1
                        }
                    }
                    if {!$far || $guarded} continue
                    while {[$block findInst eco_pin_diode_$diodes] ne "NULL"} {
                        incr diodes
                    }
                    set diode [odb::dbInst_create $block $diode_master eco_pin_diode_$diodes]
                    $diode setLocation {*}[$cell getLocation]
                    $diode setPlacementStatus PLACED
                    [$diode findITerm A] connect $feed
                    incr added
                }
            }
        }
    }
    utl::info FLW 985 "eco.tcl: $added diodes beside cells that drive macro inputs"
    global_connect
}
detailed_placement
check_placement

# Nets to route again
# These are the nets of every new, moved or resized cell, and every net whose
# pins changed. A net that remove_buffers joined keeps the wire and guides of
# one of its parts, and its end cells stand where they were.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set touched [dict values $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 990 "eco.tcl: [llength $touched] nets to route again"

# Reroute
# The incremental global route routes the changed nets. The top's did not
# end within 20 minutes, so there a global route routes the nets without
# wires, which are the changed ones, and gives them guides (global). With
# all, every other wire but the clock nets' goes too, and the detailed
# router routes the rest of the level from the guides that the database
# holds.
# The global router's settings are loaded only here: with them loaded and
# no routes yet, repair crashed in the router's callback on a changed net
# (a segmentation fault in the partition's third round).
if {$route_all} {
    source $::env(FASTROUTE_TCL)
    source $::env(COMMON_FLOW)/layer_adjustments.tcl
    global_route -allow_congestion -verbose
}
if {$reroute eq "all"} {
    # Clock nets keep their wires. Routed again with their non-default
    # rules, the trunk and branch nets came out with 5 open and 7 shorts
    # at the partitions' clock pins in the first such run.
    set wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} continue
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wires
        }
    }
    utl::info FLW 995 "eco.tcl: $wires wires removed, the whole level to route"
} elseif {$reroute eq "incremental"} {
    global_route -end_incremental
}
detailed_route -save_guide_updates -verbose 1

# Antennas
# Up to three rounds in this session, as ORFS's detailed-route step runs
# them. On the top's ECO they took the long input-port nets over the ratio
# on Metal3 from 41 to 12, 4 and 2; a further round in a fresh session could
# not rebuild the kept clock trunk's connectivity (DRT-0206).
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -verbose 1
    incr antenna_rounds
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
