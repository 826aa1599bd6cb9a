# Antenna repair, open-net check and fill of an ECO's routed database
#
# eco_functional.tcl sources this once it has routed, with ECO_OUT,
# FILL_CELLS, ECO_REROUTE and the level's global-route settings. Run on its
# own (openroad -exit eco_antenna.tcl), it reads ECO_ROUTED_ODB first, with
# ECO_THREADS. The top's clock branches cannot be routed again in a fresh
# session (DRT-0206 in checkConnectivity, as in release 1.0's top rounds),
# so there it runs inside the ECO's session.

set fresh [info exists ::env(ECO_ROUTED_ODB)]
if {$fresh} {
    set_thread_count $::env(ECO_THREADS)
    read_db $::env(ECO_ROUTED_ODB)
}
set block [ord::get_db_block]
set incremental [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) ne "global"}]
set report [file rootname $::env(ECO_OUT)].antenna.rpt

# Violations from the checker's report
# repair_antennas crashed on both ECO'd levels (Signal 11 in
# grt::RepairAntennas::setDiodeLoc), in the ECO's session and in a fresh
# one alike, so the diodes are placed here: one sg13g2_antennanp beside each
# gate pin that the report marks, on the gate's net.
proc antenna_pins {report} {
    set stream [open $report]
    set pins {}
    set net ""
    set pin ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                close $stream
                utl::error FLW 934 "eco_antenna.tcl: a violation in $report without its net and pin"
            }
            dict set pins $pin $net
        }
    }
    close $stream
    return $pins
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set antenna_rounds 0
while {[check_antennas -report_file $report -verbose] && $antenna_rounds < 3} {
    incr antenna_rounds
    set pins [antenna_pins $report]
    if {![dict size $pins]} {
        utl::error FLW 938 "eco_antenna.tcl: check_antennas fails but $report marks no pin"
    }

    # Guides of the nets as routed, for the incremental global route
    if {$incremental && $fresh && $antenna_rounds == 1} {
        source $::env(COMMON_FLOW)/eco_guides.tcl
        set guide_file [file rootname $::env(ECO_OUT)].guide
        eco_write_guides $block $guide_file
        read_guides $guide_file
        source $::env(FASTROUTE_TCL)
        source $::env(COMMON_FLOW)/layer_adjustments.tcl
    }
    if {$incremental} {
        global_route -start_incremental
    }

    # Diodes beside the marked pins, the rest of the level held
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set nets {}
    dict for {pin name} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [$block findNet $name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            utl::error FLW 939 "eco_antenna.tcl: $pin on $name is not in the database"
        }
        while {[$block findInst eco_antenna_diode_$diodes] ne "NULL"} {
            incr diodes
        }
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$diodes]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set nets $name $net
    }
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 930 "eco_antenna.tcl: round $antenna_rounds, [dict size $pins] diodes on [dict size $nets] nets"

    if {$incremental} {
        global_route -end_incremental
    } else {
        if {$fresh} {
            source $::env(FASTROUTE_TCL)
            source $::env(COMMON_FLOW)/layer_adjustments.tcl
        }
        global_route -allow_congestion -verbose
    }
    detailed_route -save_guide_updates -verbose 1
}

# Nets left without wires
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open_nets [$net getName]
}
if {[llength $open_nets]} {
    write_db $::env(ECO_OUT).open.odb
    utl::error FLW 933 "eco_antenna.tcl: [llength $open_nets] nets without wires: [lrange $open_nets 0 19]"
}
if {[check_antennas]} {
    utl::warn FLW 968 "eco_antenna.tcl: antenna violations left after $antenna_rounds rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
