# Clock gates at the leaves of the tree, sourced before the clock tree
#
# We give every register a clock gate of its own cluster, so that the tree
# builder sees one kind of sink only: the gates' clock pins. A gate whose
# registers spread over a lane is split into clones, each beside a cluster
# of at most CLOCK_LEAF_SIZE registers within CLOCK_LEAF_SPAN um of
# half-perimeter, and the ungated registers get clusters behind gates that are always on. Every register then
# sits exactly one gate below the tree, at every corner, and the tree needs
# no delay chains to balance gated against free branches.

set block [ord::get_db_block]
set ::leaf_size 8
set ::leaf_span [expr {40 * [$block getDbUnitsPerMicron]}]
if {[info exists ::env(CLOCK_LEAF_SIZE)]} {
    set ::leaf_size $::env(CLOCK_LEAF_SIZE)
}
if {[info exists ::env(CLOCK_LEAF_SPAN)]} {
    set ::leaf_span [expr {int($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set clock_net [$block findNet clk]
if {$gate_master eq "NULL" || $tie_master eq "NULL" || $clock_net eq "NULL"} {
    utl::error FLW 980 "clock_gates.tcl: sg13g2_slgcp_1, sg13g2_tiehi or the net clk is missing"
}

# Clusters by recursive bisection of the longer side, until each has at most
# leaf_size registers within leaf_span of wire
proc ::leaf_clusters {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $::leaf_size && $width + $height <= $::leaf_span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set parts [expr {($count + $::leaf_size - 1) / $::leaf_size}]
    if {$parts < 2} {
        set split [expr {$count / 2}]
    } else {
        set split [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    }
    return [concat [::leaf_clusters [lrange $sorted 0 [expr {$split - 1}]]] \
        [::leaf_clusters [lrange $sorted $split end]]]
}

proc ::cluster_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc ::register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
}

proc ::place_beside {inst centre} {
    $inst setLocation [lindex $centre 0] [lindex $centre 1]
    $inst setPlacementStatus PLACED
}

proc ::move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Gated registers
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && [[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [::register_sinks $gated_net]
    if {![llength $sinks]} continue
    set clusters [::leaf_clusters $sinks]
    set count [llength $clusters]
    ::place_beside $gate [::cluster_centre [lindex $clusters 0]]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    for {set index 1} {$index < $count} {incr index} {
        set cluster [lindex $clusters $index]
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
        set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
        [$clone findITerm CLK] connect $clock_net
        [$clone findITerm GATE] connect $enable
        [$clone findITerm SCE] connect $test_enable
        [$clone findITerm GCLK] connect $net
        ::move_sinks $cluster $net
        ::place_beside $clone [::cluster_centre $cluster]
        incr clones
    }
}

# Ungated registers behind gates that are always on
set free_sinks [::register_sinks $clock_net]
set index 0
foreach cluster [::leaf_clusters $free_sinks] {
    set centre [::cluster_centre $cluster]
    set gate [odb::dbInst_create $block $gate_master "clock_leaf_gate_$index"]
    set tie [odb::dbInst_create $block $tie_master "clock_leaf_tie_$index"]
    set on [odb::dbNet_create $block "clock_leaf_on_$index"]
    set net [odb::dbNet_create $block "clk_leaf_$index"]
    [$tie findITerm L_HI] connect $on
    [$gate findITerm GATE] connect $on
    [$gate findITerm SCE] connect $on
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $net
    ::move_sinks $cluster $net
    ::place_beside $gate $centre
    ::place_beside $tie $centre
    incr index
}
utl::info FLW 981 "clock_gates.tcl: [llength $gates] gates, $clones clones, $index gates always on for [llength $free_sinks] registers"

# The always-on gates' ties are shared like the registers' (post_place.tcl)
if {[info exists ::env(TIE_SHARE)] && $::env(TIE_SHARE)} {
    source [file dirname [info script]]/../common/tie_share.tcl
    tie_share::run
    # The removed ties leave the estimated parasitics stale (EST-0104 in the
    # repair that follows).
    estimate_parasitics -placement
}

global_connect
detailed_placement

# The clones share their original's enable, which now fans out across a
# lane, so those nets are buffered before the tree goes in.
estimate_parasitics -placement
repair_design
detailed_placement
