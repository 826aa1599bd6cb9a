# Top's register tree balanced against the partitions, then timing repair

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TPG_SDC)
estimate_parasitics -placement

# Mean clk arrival at a pin at one corner, midway between early and late
proc ::balance_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner clock]
                    && $path_corner eq $corner && $clock eq "clk"} {
                dict lappend times $side [$path arrival]
            }
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        utl::error FLW 961 "post_cts_top.tcl: no clk arrival at [get_full_name $pin] at $corner"
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late [tcl::mathfunc::max {*}[dict get $times max]]
    return [sta::time_sta_ui [expr {($early + $late) / 2}]]
}

# Partition latency
# A partition register sees clk at the partition's pin plus the latency
# inside, which partition_latency.tcl writes beside the partition's timing
# views, one file for each corner. The top's registers are balanced to that
# sum, with the latency inside taken midway between the partition's lowest
# and highest register. Skew is the spread from the earliest to the latest
# register, and the partition's registers crowd its upper end (mean 2.53 ns
# in a range of 2.16 to 2.76 ns at slow on the second ECO round). Balanced
# to the mean, a top register was the latest sink of the flat timing, 0.702
# ns after the earliest (limit 0.7 ns).
set corners $::env(CORNERS)
set inside {}
foreach corner $corners {
    set file $::env(TPG_ABSTRACT_DIR)/tpg_partition_$corner.latency
    if {![file readable $file]} {
        utl::error FLW 966 "post_cts_top.tcl: no partition latency for $corner ($file)"
    }
    set range {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(lowest|highest)\s+(\S+)} $line -> which value]} {
            dict set range $which $value
        }
    }
    close $stream
    if {![dict exists $range lowest] || ![dict exists $range highest]} {
        utl::error FLW 967 "post_cts_top.tcl: $file gives no lowest or highest latency"
    }
    dict set inside $corner [expr {([dict get $range lowest] + [dict get $range highest]) / 2.0}]
}
set partitions [get_cells -filter "ref_name == tpg_partition"]
set partition_pins [get_pins -of_objects $partitions -filter "name == clk"]
if {[llength $partition_pins] != 4} {
    utl::error FLW 965 "post_cts_top.tcl: found [llength $partition_pins] partition clk pins, not 4"
}

# Register tree
# Each net below the tap is sorted by what it drives. A leaf net drives
# registers only, and a branch net drives buffers. The tree builder leaves a
# few registers on branch nets, where their clock comes several levels early
# and with the slew of a long wire, so they move to the nearest leaf net that
# is below the fanout limit of 8.
set tap_net [$block findNet clk_top_tap]
set parked [$block findNet clk_sram_parked]
if {$tap_net eq "NULL" || $parked eq "NULL"} {
    utl::error FLW 962 "post_cts_top.tcl: no tap or parked SRAM clock net; clock_trunk.tcl has not run"
}
set leaves {}
set strays {}
set nets [list $tap_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            incr buffers
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] && !$buffers} {
        lappend leaves $driver
        continue
    }
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend strays $iterm
        }
    }
}
set moved 0
foreach iterm $strays {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        set net [[$leaf findITerm X] getNet]
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    if {$nearest ne ""} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
    }
}
utl::info FLW 974 "post_cts_top.tcl: $moved of [llength $strays] registers on branch nets moved"

# FIFO SRAM clock pins
# Each SRAM gets a buffer of the leaf size beside the nearest leaf buffer,
# driven from the same net, so that its pins see the clock when the
# registers beside it do. That net must have room for one more load under
# the fanout limit of 8, and must drive leaf buffers only, since a register
# on it would see the extra load in its clock slew.
set sram_pins {}
set sram_count 0
foreach iterm [$parked getITerms] {
    dict lappend sram_pins [$iterm getInst] $iterm
}
dict for {sram iterms} $sram_pins {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $iterms])}]
        set y [expr {$y + $pin_y / double([llength $iterms])}]
    }
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        set parent [[$leaf findITerm A] getNet]
        set loads 0
        set others 0
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                incr others [expr {[$iterm getInst] ni $leaves}]
            }
        }
        if {$loads > 7 || $others} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 963 "post_cts_top.tcl: no leaf buffer with room near [$sram getName]"
    }
    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master clk_sram_buffer_[incr sram_count]]
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block clk_sram_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 964 [format "post_cts_top.tcl: %s clocked beside %s, %.0f um away" \
        [$sram getName] [$nearest getName] [ord::dbu_to_microns [expr {int($best)}]]]
}
odb::dbNet_destroy $parked

# Offset of the top's registers from the partitions' at each corner: the
# top's mean less the mean partition pin and the latency inside. Wires are
# estimated again first, since the chains below add nets.
proc ::balance_offsets {corners inside partition_pins} {
    estimate_parasitics -placement
    set offsets {}
    foreach corner $corners {
        set pins 0.0
        foreach pin $partition_pins {
            set pins [expr {$pins + [::balance_arrival $pin $corner] / [llength $partition_pins]}]
        }
        set top [mean_clock_arrival clk $corner]
        dict set offsets $corner [expr {$top - $pins - [dict get $inside $corner]}]
    }
    return $offsets
}

proc ::balance_miss {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}

# Delay chain
# The chain is built at the branch point, delay cells first, so that a
# buffer drives the wire to the tap. A trial chain is built, timed at every
# corner and taken apart again.
set tap_driver ""
foreach iterm [[$block findNet clk_top_tap] getITerms] {
    if {[$iterm isOutputSignal]} {
        set tap_driver [$iterm getInst]
    }
}
set root_net [[$tap_driver findITerm A] getNet]
set location ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $tap_driver} {
        set location [[$iterm getInst] getLocation]
    }
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc ::balance_chain {block tap root_net location masters} {
    set net $root_net
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master clk_top_delay_buffer_$index]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block clk_top_delay_$index]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        incr index
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
}

proc ::balance_trial {block tap root_net location masters corners inside partition_pins} {
    ::balance_chain $block $tap $root_net $location $masters
    set offsets [::balance_offsets $corners $inside $partition_pins]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $root_net
    for {set index 0} {$index < [llength $masters]} {incr index} {
        odb::dbInst_destroy [$block findInst clk_top_delay_buffer_$index]
        odb::dbNet_destroy [$block findNet clk_top_delay_$index]
    }
    return $offsets
}

proc ::balance_masters {delays buffers delay_master buffer_master} {
    return [concat [lrepeat $delays $delay_master] [lrepeat $buffers $buffer_master]]
}

# Steps
# The first cell of a chain also takes over the tap's wire from the branch
# point, so each cell's step is read from chains of one and of two.
set trials {}
foreach name {none delay delay_delay buffer buffer_buffer} delays {0 1 2 0 0} buffers {0 0 0 1 2} {
    dict set trials $name [::balance_trial $block $tap_driver $root_net $location \
        [::balance_masters $delays $buffers $delay_master $buffer_master] $corners $inside $partition_pins]
}
set model {}
foreach corner $corners {
    set start [dict get $trials none $corner]
    set first_delay [expr {[dict get $trials delay $corner] - $start}]
    set first_buffer [expr {[dict get $trials buffer $corner] - $start}]
    set delay_step [expr {[dict get $trials delay_delay $corner] - [dict get $trials delay $corner]}]
    set buffer_step [expr {[dict get $trials buffer_buffer $corner] - [dict get $trials buffer $corner]}]
    dict set model $corner [list $start $first_delay $first_buffer $delay_step $buffer_step]
    utl::info FLW 969 [format "post_cts_top.tcl: %s top registers %+.3f ns off, delay cell %.3f ns, buffer %.3f ns" \
        $corner $start $delay_step $buffer_step]
}

# Counts
# The counts with the smallest modelled miss at the worse corner are tried
# first, and then a cell more or less of either kind on the real chain, until
# none does better by 2 ps. Each cell must earn 2 ps, so that the chain stays
# short where delay cells and buffers would do equally well.
set best 1e30
set choice {0 0}
for {set delays 0} {$delays <= 12} {incr delays} {
    for {set buffers 0} {$buffers <= 24} {incr buffers} {
        set offsets {}
        foreach corner $corners {
            lassign [dict get $model $corner] start first_delay first_buffer delay_step buffer_step
            if {$buffers} {
                set pad [expr {$first_buffer + $delays * $delay_step + ($buffers - 1) * $buffer_step}]
            } elseif {$delays} {
                set pad [expr {$first_delay + ($delays - 1) * $delay_step}]
            } else {
                set pad 0.0
            }
            dict set offsets $corner [expr {$start + $pad}]
        }
        set score [expr {[::balance_miss $offsets] + 0.002 * ($delays + $buffers)}]
        if {$score < $best} {
            set best $score
            set choice [list $delays $buffers]
        }
    }
}
lassign $choice delays buffers
set offsets [::balance_trial $block $tap_driver $root_net $location \
    [::balance_masters $delays $buffers $delay_master $buffer_master] $corners $inside $partition_pins]
set best [expr {[::balance_miss $offsets] + 0.002 * ($delays + $buffers)}]
set improved 1
while {$improved} {
    set improved 0
    foreach {delay_change buffer_change} {1 0 -1 0 0 1 0 -1} {
        set next_delays [expr {$delays + $delay_change}]
        set next_buffers [expr {$buffers + $buffer_change}]
        if {$next_delays < 0 || $next_buffers < 0} {
            continue
        }
        set next [::balance_trial $block $tap_driver $root_net $location \
            [::balance_masters $next_delays $next_buffers $delay_master $buffer_master] $corners $inside $partition_pins]
        set score [expr {[::balance_miss $next] + 0.002 * ($next_delays + $next_buffers)}]
        if {$score < $best - 0.002} {
            set best $score
            set delays $next_delays
            set buffers $next_buffers
            set offsets $next
            set improved 1
            break
        }
    }
}
::balance_chain $block $tap_driver $root_net $location \
    [::balance_masters $delays $buffers $delay_master $buffer_master]
estimate_parasitics -placement
utl::info FLW 970 [format "post_cts_top.tcl: %d delay cells and %d buffers in front of the tap" $delays $buffers]
dict for {corner offset} $offsets {
    utl::info FLW 973 [format "post_cts_top.tcl: %s top registers at %.3f ns, %+.3f ns from the partitions" \
        $corner [mean_clock_arrival clk $corner] $offset]
}

source [file dirname [info script]]/../common/post_cts.tcl
