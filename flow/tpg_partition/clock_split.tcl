# Leaf clock gates split on the routed partition, sourced by eco.tcl before
# repair (ECO_PRE_REPAIR)
#
# The library's only clock gate, sg13g2_slgcp_1, drives a leaf of eight
# registers at 0.164 ns of slew at the typical corner on average, over the
# clock slew limit of 150 ps, and the sign-off found 3,057 of 7,204 clock
# pins over it on the partition of run sp8 (gates of five registers and more).
# Gates of four read 0.098 ns. Every gate with more than CLOCK_LEAF_SIZE
# registers is split here into clones beside clusters of at most that many,
# by the same bisection as the tree step's (clock_gates.tcl). A clone shares
# its original's clock, enable and test enable, and stands at its cluster's
# centre until eco.tcl legalizes it. The nets whose pins change are routed
# again by eco.tcl.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
if {$gate_master eq "NULL"} {
    utl::error FLW 975 "clock_split.tcl: sg13g2_slgcp_1 is missing"
}
if {![info exists ::env(CLOCK_LEAF_SIZE)] || $::env(CLOCK_LEAF_SIZE) < 1} {
    utl::error FLW 974 "clock_split.tcl: CLOCK_LEAF_SIZE is not set"
}
set ::split_size $::env(CLOCK_LEAF_SIZE)

proc ::split_clusters {sinks} {
    set count [llength $sinks]
    if {$count <= $::split_size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set split [expr {$count / 2}]
    return [concat [::split_clusters [lrange $sorted 0 [expr {$split - 1}]]] \
        [::split_clusters [lrange $sorted $split end]]]
}

proc ::split_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
        lappend gates $inst
    }
}
set split 0
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    set others 0
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr others
            continue
        }
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] <= $::split_size} continue
    if {$others} {
        utl::error FLW 973 "clock_split.tcl: [$gate getName] drives $others loads that are not registers"
    }
    set clusters [::split_clusters $sinks]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    for {set index 1} {$index < [llength $clusters]} {incr index} {
        set name "[$gate getName]_split$index"
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 972 "clock_split.tcl: $name exists already"
        }
        set clone [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
        $net setSigType CLOCK
        [$clone findITerm CLK] connect $clock
        [$clone findITerm GATE] connect $enable
        [$clone findITerm SCE] connect $test_enable
        [$clone findITerm GCLK] connect $net
        foreach sink [lindex $clusters $index] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [::split_centre [lindex $clusters $index]] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
    incr split
}
utl::info FLW 971 "clock_split.tcl: $split of [llength $gates] gates over $::split_size registers split, $clones clones"

# The clones hang from the tree's leaf buffers, whose fanout limit of 8 (the
# library's) the first split took 76 of over (13 loads at most). A clock
# buffer over the limit is cloned beside each further cluster of at most
# 8 of its loads, from the same input net, and the buffers above are looked
# at again, since each clone is one more load for them. Antenna diodes are
# not loads.
set ::split_size 8
set buffer_clones 0
set pass 0
while 1 {
    set over {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set box [$load getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $loads] > $::split_size} {
            lappend over [list $inst $net $loads]
        }
    }
    if {![llength $over]} break
    incr pass
    if {$pass > 10} {
        utl::error FLW 970 "clock_split.tcl: [llength $over] clock buffers still over the fanout limit after 10 passes"
    }
    foreach entry $over {
        lassign $entry inst net loads
        set clusters [::split_clusters $loads]
        set input [[$inst findITerm A] getNet]
        for {set index 1} {$index < [llength $clusters]} {incr index} {
            set name "[$inst getName]_split$index"
            while {[$block findInst $name] ne "NULL"} {
                append name _
            }
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            set clone_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $input
            [$clone findITerm X] connect $clone_net
            foreach load [lindex $clusters $index] {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            lassign [::split_centre [lindex $clusters $index]] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr buffer_clones
        }
    }
}
utl::info FLW 969 "clock_split.tcl: $buffer_clones clock buffers cloned for the fanout limit in $pass passes"
global_connect
