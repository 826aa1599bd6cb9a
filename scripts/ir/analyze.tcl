# Static IR drop of one database on each supply net, for scripts/ir/ir_drop.py

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer resistances of the kit's technology LEF
foreach {layer ohms} $::env(IR_OHMS) {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
        $found setResistance $ohms
    }
}

# Instance powers
# No Liberty is read, so every instance draws exactly the power given here.
set power [dict create]
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    dict set power $name $watts
}
close $stream
set unknown {}
set given 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
        lappend unknown $name
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    dict unset power $name
    incr given
}
puts "POWER $given instances"
if {[llength $unknown]} {
    puts "IR FAIL: [llength $unknown] instances have no power, such as [lrange $unknown 0 2]"
    exit 1
}
if {[dict size $power]} {
    puts "IR FAIL: [dict size $power] powers name no instance, such as [lrange [dict keys $power] 0 2]"
    exit 1
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
    }
    if {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# Sources
# The solver feeds a net over all of its pins. The pins therefore become
# plain wires, and a new pin holds the sources: the given points, each a
# square as wide as the wire under it, or else every pin shape on the
# highest layer that the net's pins use.
proc level {layer} {
    return [$layer getRoutingLevel]
}

foreach {name points} $::env(IR_SOURCES) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "IR FAIL: no net $name"
        exit 1
    }
    set shapes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wires {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend wires [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sources {}
    if {[llength $points]} {
        set units [$block getDbUnitsPerMicron]
        foreach point $points {
            lassign $point layer_name x y
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            set under {}
            foreach shape [concat $wires $shapes] {
                lassign $shape layer left low right high
                if {[$layer getName] eq $layer_name && $left <= $x && $x <= $right && $low <= $y && $y <= $high} {
                    set under $shape
                    break
                }
            }
            if {$under eq ""} {
                puts "IR FAIL: the source $point lies on no wire of $name"
                exit 1
            }
            lassign $under layer left low right high
            set width [expr {min($right - $left, $high - $low)}]
            set x [expr {min(max($x - $width / 2, $left), $right - $width)}]
            set y [expr {min(max($y - $width / 2, $low), $high - $width)}]
            lappend sources [list $layer $x $y [expr {$x + $width}] [expr {$y + $width}]]
        }
    } else {
        if {![llength $shapes]} {
            puts "IR FAIL: $name has no pins and no sources"
            exit 1
        }
        set top [lindex [lsort -integer -decreasing [lmap shape $shapes {level [lindex $shape 0]}]] 0]
        foreach shape $shapes {
            if {[level [lindex $shape 0]] == $top} {
                lappend sources $shape
            }
        }
    }
    puts "SOURCES $name [llength $sources] on [lsort -unique [lmap source $sources {[lindex $source 0] getName}]]"

    set wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape layer left low right high
        odb::dbSBox_create $wire $layer $left $low $right $high STRIPE
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ir_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach source $sources {
        odb::dbBox_create $pin {*}$source
    }
    $pin setPlacementStatus FIRM

    # Branch currents and the source squares, for the tap currents
    if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) eq "1"} {
        set units [$block getDbUnitsPerMicron]
        set record [open $::env(IR_OUT)/$name.sources.tsv w]
        puts $record [join {layer x_min_um y_min_um x_max_um y_max_um} \t]
        foreach source $sources {
            lassign $source layer left low right high
            set corners [lmap value [list $left $low $right $high] {format %.4f [expr {double($value) / $units}]}]
            puts $record [join [list [$layer getName] {*}$corners] \t]
        }
        close $record
        analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv \
            -enable_em -em_outfile $::env(IR_OUT)/$name.current.csv
    } else {
        analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv
    }
}
