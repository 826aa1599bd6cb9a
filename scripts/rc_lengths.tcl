# Routed length per layer and via cuts per cut layer of every net, for scripts/rc_fit.py
#
# openroad -no_init -exit scripts/rc_lengths.tcl, with LENGTHS_ODB (a routed
# database) and LENGTHS_OUT (the table to write) in the environment. With
# LENGTHS_LIBS and LENGTHS_STEINER also set, it writes the placement
# estimate's Steiner tree of every net to LENGTHS_STEINER as a SPEF at
# 1 fF and 1 ohm per um, so that each net's capacitance there reads as its
# length. With LENGTHS_GLOBAL also set, it routes the design globally again
# with the flow's settings (flow/common/fastroute.tcl and the variables that
# it reads) and writes the global-route estimate once for each routing layer,
# to LENGTHS_GLOBAL.LAYER.spef: there the layer has 1 fF per um and the via
# below it 1 ohm, and everything else next to nothing, so each net's
# capacitance reads as its global-route length on the layer and its
# resistance as its count of those vias.

foreach name {LENGTHS_ODB LENGTHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {![file readable $::env(LENGTHS_ODB)]} {
    puts "Error: cannot read $::env(LENGTHS_ODB)"
    exit 1
}
set steiner [expr {[info exists ::env(LENGTHS_STEINER)] && $::env(LENGTHS_STEINER) ne ""}]
set global [expr {[info exists ::env(LENGTHS_GLOBAL)] && $::env(LENGTHS_GLOBAL) ne ""}]
if {($steiner || $global) && !([info exists ::env(LENGTHS_LIBS)] && $steiner)} {
    puts "Error: LENGTHS_STEINER and LENGTHS_GLOBAL need LENGTHS_LIBS, and LENGTHS_GLOBAL needs LENGTHS_STEINER"
    exit 1
}
if {$steiner} {
    foreach lib $::env(LENGTHS_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(LENGTHS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers in stack order
set routing {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
        ROUTING { lappend routing [$layer getName] }
        CUT { if {[$layer getName] ne "Cont"} { lappend cuts [$layer getName] } }
    }
}

# Cuts of each via
# A via of n cuts adds 1/n to its cut layer's column, where resistance is
# fitted, and n to the column of cuts.
proc via_cuts {via} {
    global via_cache
    set key [$via getName]
    if {![info exists via_cache($key)]} {
        set layer ""
        set count 0
        foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                set layer [$box_layer getName]
                incr count
            }
        }
        set via_cache($key) [list $layer $count]
    }
    return $via_cache($key)
}

set out [open $::env(LENGTHS_OUT) w]
puts $out [join [concat net kind pins $routing $cuts [lmap cut $cuts { string cat $cut _cuts }]] \t]

set decoder [odb::dbWireDecoder]
set written 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer $routing { set length($layer) 0 }
    foreach cut $cuts {
        set vias($cut) 0.0
        set cut_count($cut) 0
    }

    # Walk the wire
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
                || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                set length($layer) [expr {$length($layer) + abs([lindex $point 0] - [lindex $last 0])
                                          + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign [via_cuts $via] cut count
            if {$count > 0 && [info exists vias($cut)]} {
                set vias($cut) [expr {$vias($cut) + 1.0 / $count}]
                incr cut_count($cut) $count
            }
            set layer [[$decoder getLayer] getName]
        }
    }

    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set row [list [$net getName] $kind $pins]
    foreach layer $routing { lappend row [format %.3f [expr {double($length($layer)) / $dbu}]] }
    foreach cut $cuts { lappend row [format %.4f $vias($cut)] }
    foreach cut $cuts { lappend row $cut_count($cut) }
    puts $out [join $row \t]
    incr written
}
close $out
if {$written == 0} {
    puts "Error: no routed net in $::env(LENGTHS_ODB)"
    exit 1
}
puts "rc_lengths: $written nets written to $::env(LENGTHS_OUT)"

# Steiner lengths
if {$steiner} {
    set_wire_rc -signal -resistance 0.001 -capacitance 0.001
    set_wire_rc -clock -resistance 0.001 -capacitance 0.001
    estimate_parasitics -placement -spef_file $::env(LENGTHS_STEINER)
    if {![file size $::env(LENGTHS_STEINER)]} {
        puts "Error: no Steiner estimate in $::env(LENGTHS_STEINER)"
        exit 1
    }
    puts "rc_lengths: Steiner estimate written to $::env(LENGTHS_STEINER)"
}

# Global-route lengths
if {$global} {
    # The global router leaves routed nets alone, so this session's copy loses its wires first.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    set tiny 1e-12
    set layers [lrange $routing [lsearch $routing $::env(MIN_ROUTING_LAYER)] [lsearch $routing $::env(MAX_ROUTING_LAYER)]]
    foreach layer $layers {
        set below [lindex $cuts [expr {[lsearch $routing $layer] - 1}]]
        foreach other $layers {
            set_layer_rc -layer $other -resistance $tiny -capacitance [expr {$other eq $layer ? 0.001 : $tiny}]
        }
        foreach cut $cuts {
            set_layer_rc -via $cut -resistance [expr {$cut eq $below ? 0.001 : $tiny}]
        }
        estimate_parasitics -global_routing -spef_file $::env(LENGTHS_GLOBAL).$layer.spef
        puts "rc_lengths: global-route lengths on $layer written to $::env(LENGTHS_GLOBAL).$layer.spef"
    }
}
