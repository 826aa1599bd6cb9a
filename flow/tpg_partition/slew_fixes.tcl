# Last slew fixes on the routed partition, sourced by eco.tcl before repair
# (ECO_PRE_REPAIR), from the list that slew_list.tcl wrote (SLEW_LIST)
#
# A leaf clock gate that drives a listed clock pin is split in two, since
# sg13g2_slgcp_1 is the library's only clock gate and can't be sized up. A
# listed macro input gets a buffer beside it, 12 um out from the macro edge
# nearest the pin, as eco.tcl places those of long nets. Any other listed
# pin stops the round, so that nothing listed is left as it was.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set stream [open $::env(SLEW_LIST)]
set clock_pins {}
set data_pins {}
while {[gets $stream line] >= 0} {
    if {![regexp {^(clock|data) (\S+)$} $line -> kind name]} {
        utl::error FLW 907 "slew_fixes.tcl: unread line in $::env(SLEW_LIST): $line"
    }
    lappend ${kind}_pins $name
}
close $stream

# Leaf gates of the listed clock pins
set gates {}
foreach name $clock_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 908 "slew_fixes.tcl: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $gate_master} {
        utl::error FLW 909 "slew_fixes.tcl: $name is not driven by a leaf clock gate"
    }
    set gate [$driver getInst]
    if {[lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
    }
}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] < 2} {
        utl::error FLW 910 "slew_fixes.tcl: [$gate getName] drives one register only"
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set name "[$gate getName]_slew"
    set clone [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block "[$gated_net getName]_slew"]
    $net setSigType CLOCK
    [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
    [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
    [$clone findITerm SCE] connect [[$gate findITerm SCE] getNet]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $moved {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $clone setPlacementStatus PLACED
}
utl::info FLW 925 "slew_fixes.tcl: [llength $gates] leaf gates split for [llength $clock_pins] clock pins"

# Buffers beside the listed macro inputs
set buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0]
set buffers 0
foreach name $data_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 908 "slew_fixes.tcl: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
        utl::error FLW 926 "slew_fixes.tcl: $name is not a macro input, and no fix is written for it"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set box [$inst getBBox]
    set x [ord::dbu_to_microns $pin_x]
    set y [ord::dbu_to_microns $pin_y]
    set edges [list [expr {$pin_y - [$box yMin]}] [list $x [expr {$y - 12.0}]] \
        [expr {[$box yMax] - $pin_y}] [list $x [expr {$y + 12.0}]] \
        [expr {$pin_x - [$box xMin]}] [list [expr {$x - 12.0}] $y] \
        [expr {[$box xMax] - $pin_x}] [list [expr {$x + 12.0}] $y]]
    set location [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    insert_buffer -load_pins $pin -buffer_cell $buffer_cell -location $location \
        -buffer_name eco_slew_buffer_$buffers -net_name eco_slew_net_$buffers
    incr buffers
}
utl::info FLW 927 "slew_fixes.tcl: $buffers buffers beside macro inputs"

# The split gates are one more load for their leaf buffers
source [file dirname [info script]]/clock_split.tcl
