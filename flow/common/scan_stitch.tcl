# Scan chains, stitched by location after global placement
#
# SCAN_CHAINS gives each clock and the chain numbers that it owns, as in
# "clk=16,17,18 pclk=19". SCAN_ORDER is "south" for chains that start and end
# at the south edge (the partition) or "east" for chains that run from the
# west edge to the east edge (the top).

namespace eval scan {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable new_nets 0
}

proc scan::microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan::port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 921 "scan_stitch.tcl: no port $name"
    }
    return [$bterm getNet]
}

# The net that an input port feeds, behind the port buffer. A scan input has
# no load before stitching, so the flow's port buffering passes it by: it
# gets a buffer of its own here, as every switching port must (scan_in[0]
# of run p12 met its first flop directly, and the sign-off's port_buffers
# check failed).
proc scan::input_net {name} {
    variable block
    set net [port_net $name]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] in $::scan::buffer_masters} {
            return [[$inst findITerm X] getNet]
        }
    }
    if {[llength $loads] == 0} {
        set bterm [$block findBTerm $name]
        set pin [$bterm getBBox]
        set buffer [place_cell sg13g2_buf_2 "scan_in_buffer_[regsub -all {[^0-9]} $name {}]" \
            [microns [$pin xMin]] [microns [$pin yMin]]]
        [$buffer findITerm A] connect $net
        set inside [odb::dbNet_create $block "[$net getName]_buffered"]
        [$buffer findITerm X] connect $inside
        return $inside
    }
    return $net
}

# The clock port behind a register's clock pin, through buffers and gates
proc scan::clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {A CLK} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# A U through each vertical strip: north along its west half, south along its
# east half, in bands that alternate direction.
proc scan::order_south {flops} {
    set order {}
    foreach half [split_by $flops 0 2] direction {1 -1} {
        lappend order {*}[serpentine $half 1 $direction]
    }
    return $order
}

# West to east along a horizontal band, in columns that alternate direction
proc scan::order_east {flops} {
    return [serpentine $flops 0 1]
}

# Split flops into equal groups along one axis (0 x, 1 y)
proc scan::split_by {flops axis count} {
    set sorted [lsort -real -index [expr {$axis + 1}] $flops]
    set groups {}
    set size [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $size / $count}]
        set last [expr {($index + 1) * $size / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# Walk along an axis in bands 10 um deep, alternating across them
proc scan::serpentine {flops axis direction} {
    set across [expr {1 - $axis}]
    set bands [dict create]
    foreach flop $flops {
        set band [expr {int(floor([lindex $flop [expr {$axis + 1}]] / 10.0))}]
        dict lappend bands $band $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
        set keys [lreverse $keys]
    }
    set order {}
    set forward 1
    foreach key $keys {
        set band [lsort -real -index [expr {$across + 1}] [dict get $bands $key]]
        if {!$forward} {
            set band [lreverse $band]
        }
        lappend order {*}$band
        set forward [expr {!$forward}]
    }
    return $order
}

proc scan::connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan::output_net {inst pin} {
    variable block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        variable new_nets
        set net [odb::dbNet_create $block "scan_q_[incr new_nets]"]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output port from the chain's last flop, gated by test_mode so
# that the port stays at 0 in functional mode. The port keeps a buffer of its
# own, as every switching port must.
proc scan::drive_output {number last_flop test_mode_net} {
    variable block
    set port "scan_out\[$number\]"
    lassign [center $last_flop] x y
    set gate [place_cell sg13g2_and2_1 "scan_out_gate_$number" $x $y]
    connect [$gate findITerm A] [output_net $last_flop Q]
    connect [$gate findITerm B] $test_mode_net
    set gate_net [odb::dbNet_create $block "scan_out_gated_$number"]
    [$gate findITerm X] connect $gate_net

    set net [port_net $port]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] in $::scan::buffer_masters} {
        set old [[$driver findITerm A] getNet]
    } else {
        set bterm [$block findBTerm $port]
        set pin [$bterm getBBox]
        set driver [place_cell sg13g2_buf_2 "scan_out_buffer_$number" \
            [microns [$pin xMin]] [microns [$pin yMin]]]
        $bterm disconnect
        set port_net [odb::dbNet_create $block "scan_out_pin_$number"]
        $bterm connect $port_net
        [$driver findITerm X] connect $port_net
        set old $net
    }
    connect [$driver findITerm A] $gate_net
    remove_dead_driver $old
}

proc scan::place_cell {master name x y} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove the tie cell left without loads on the old output net
proc scan::remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# Chain layout
set scan::buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_net [scan::input_net scan_en]
set test_mode_net [scan::input_net test_mode]
set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry =] clock numbers
    dict set chains_by_clock $clock [split $numbers ,]
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$scan::block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set clock [scan::clock_source $inst]
    if {![dict exists $chains_by_clock $clock]} {
        utl::error FLW 922 "scan_stitch.tcl: [$inst getName] is clocked from '$clock', which owns no chain"
    }
    dict lappend flops_by_clock $clock [list $inst {*}[scan::center $inst]]
    scan::connect [$inst findITerm SCE] $scan_enable_net
}

# Stitch
dict for {clock numbers} $chains_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
        utl::error FLW 923 "scan_stitch.tcl: no scan flops on $clock"
    }
    set flops [dict get $flops_by_clock $clock]
    if {$::env(SCAN_ORDER) eq "south"} {
        set groups [scan::split_by $flops 0 [llength $numbers]]
    } else {
        set groups [lreverse [scan::split_by $flops 1 [llength $numbers]]]
    }
    foreach number $numbers group $groups {
        set chain [lmap flop [scan::order_$::env(SCAN_ORDER) $group] {lindex $flop 0}]

        # No chain may end on a synchronizer's first stage
        set last [lindex $chain end]
        if {[string match "*stage1*" [$last getName]] && [llength $chain] > 1} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }

        set previous [scan::input_net "scan_in\[$number\]"]
        set length 0.0
        set position {}
        foreach inst $chain {
            scan::connect [$inst findITerm SCD] $previous
            set previous [scan::output_net $inst Q]
            set here [scan::center $inst]
            if {[llength $position]} {
                set length [expr {$length + abs([lindex $here 0] - [lindex $position 0]) \
                                          + abs([lindex $here 1] - [lindex $position 1])}]
            }
            set position $here
        }
        scan::drive_output $number [lindex $chain end] $test_mode_net
        utl::info FLW 924 [format "scan chain %d on %s: %d flops, %.0f um, %s to %s" \
            $number $clock [llength $chain] $length \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}
