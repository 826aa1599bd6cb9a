# Top: repeaters on long nets into the macros, sourced before placement's repair

# Pin and wire load of a driver's net, in pF
proc net_load {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength $net] != 1} {
        utl::error FLW 975 "spine_repeaters.tcl: no net at $pin"
    }
    return [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

# Steiner length of every net, by driver pin
proc wire_lengths {} {
    tee -quiet -variable report {report_long_wires 1000000}
    set lengths {}
    foreach {-> pin length} [regexp -all -inline -line {^(\S+) manhtn \S+ steiner (\S+)} $report] {
        dict set lengths $pin $length
    }
    return $lengths
}

# Worst load and Steiner length over a list of driver pins
proc spine_figures {pins label} {
    set lengths [wire_lengths]
    set load 0.0
    set length 0.0
    foreach pin $pins {
        set load [expr {max($load, [net_load $pin])}]
        set name [get_full_name [get_pins $pin]]
        if {[dict exists $lengths $name]} {
            set length [expr {max($length, [dict get $lengths $name])}]
        }
    }
    utl::info FLW 976 [format "spine_repeaters.tcl: %s, worst load %.3f pF, longest wire %.0f um over %d drivers" \
        $label $load $length [llength $pins]]
}

# A point out of every macro, with a margin for its halo
proc clear_of_macros {block x y} {
    set margin [ord::microns_to_dbu 15.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [expr {$y - $bottom}] [list $x $bottom] [expr {$top - $y}] [list $x $top] \
            [expr {$x - $left}] [list $left $y] [expr {$right - $x}] [list $right $y]]
        lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] x y
    }
    return [list $x $y]
}

set block [ord::get_db_block]
estimate_parasitics -placement

# Nets with far macro loads
# The pair registers of the configuration port sit beside one partition of
# their pair, so their nets to the other one run about 1,700 um along the
# spine. Left to repair_design, each got one buf_2 at its source, which the
# sign-off's extraction loaded with up to 660 fF against a limit of 600. A
# buf_4 stage costs about 0.35 ns at the slow corner on such a wire, more
# than the wire itself, so nets with less than 1 ns of setup slack are left
# alone. Nets of more than 8 loads are left to repair_design, which builds a
# tree for their fanout.
set bound [ord::microns_to_dbu 1000.0]
set group_radius [ord::microns_to_dbu 150.0]
set spacing [ord::microns_to_dbu 900.0]
set long_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[[[$driver getInst] getMaster] isBlock]} continue
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] > 8} continue
    lassign [$driver getAvgXY] found x y
    set far {}
    set far_macro 0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance > $bound} {
            lappend far [list $distance $load $load_x $load_y]
            incr far_macro [[[$load getInst] getMaster] isBlock]
        }
    }
    if {!$far_macro} continue
    set pin [get_pins [$driver getName]]
    if {[sta::is_clock $pin] || [get_property $pin slack_max] < 1.0} continue
    lappend long_nets [list $driver $x $y $far]
}
set driver_pins [lmap entry $long_nets {[lindex $entry 0] getName}]
utl::info FLW 977 "spine_repeaters.tcl: [llength $long_nets] nets to macro inputs over 1,000 um from their driver"
if {![llength $long_nets]} {
    return
}
spine_figures $driver_pins "before"

# Chains
# Each group of far loads is taken over by the buffer nearest it, and each
# buffer in turn by the next one back towards the driver.
set buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
set repeater_pins {}
foreach entry $long_nets {
    lassign $entry driver driver_x driver_y far
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] distance seed seed_x seed_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load -> iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_radius} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set count [llength $group]
        set group_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($count))}]
        set group_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / double($count))}]
        set reach [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
        set repeaters [expr {max(1, int(ceil($reach / double($spacing))) - 1)}]
        set iterms [lmap load $group {lindex $load 1}]
        for {set step $repeaters} {$step >= 1} {incr step -1} {
            set share [expr {$step / double($repeaters + 1)}]
            set point [clear_of_macros $block [expr {round($driver_x + ($group_x - $driver_x) * $share)}] \
                [expr {round($driver_y + ($group_y - $driver_y) * $share)}]]
            # One get_pins a name: a list of escaped names loses pins.
            set pins [concat {*}[lmap iterm $iterms {get_pins [$iterm getName]}]]
            if {[llength $pins] != [llength $iterms]} {
                utl::error FLW 979 "spine_repeaters.tcl: [llength $pins] of [llength $iterms] loads found by the timer"
            }
            # insert_buffer appends a number to the names that it is given.
            insert_buffer -load_pins $pins -buffer_cell $buffer_cell \
                -location [lmap value $point {ord::dbu_to_microns $value}] \
                -buffer_name spine_repeater_ -net_name spine_net_
            set repeater [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
            lappend repeater_pins [[$repeater getFirstOutput] getName]
            set iterms [list [$repeater findITerm A]]
        }
    }
}
utl::info FLW 978 "spine_repeaters.tcl: [llength $repeater_pins] repeaters"

estimate_parasitics -placement
spine_figures [concat $driver_pins $repeater_pins] "after"
