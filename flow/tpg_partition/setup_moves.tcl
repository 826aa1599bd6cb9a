# Buffer moves on the routed partition's worst setup paths, sourced by
# eco.tcl before repair (ECO_PRE_REPAIR)
#
# repair_timing sizes, swaps and buffers, but it never moves a cell, and
# cells that it changes are timed on no wire at all until they are extracted
# again: the fourth round's pin swaps read 0.20 ns of gain on the decoder
# loop of lane 1 and the sign-off found 0.03 (-0.148 to -0.119 ns). What
# the sign-off's paths show instead is a weak gate (a nand4_1 or an
# xnor2_1, which the library has in one drive only) that drives a single
# buffer 90 to 100 um away, so that the gate, not the buffer, drives the
# wire. Each such buffer on a path with less slack than SETUP_MOVE_SLACK at
# the slow corner, on the sign-off's extraction, goes beside its driver,
# where it then drives the wire itself. The legalizer and the reroute of
# eco.tcl follow.
#
# Reads ECO_SPEF_SLOW and SETUP_MOVE_SLACK (ns); SETUP_MOVE_REACH (um, 40
# by default) is the shortest move that counts, and SETUP_MOVE_RESIZE = 1
# sizes each moved buffer for the wire that it then drives (the top's
# third round, where a nand2_2 drove one buf_2 700 um away).

set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
set reach [ord::microns_to_dbu [expr {[info exists ::env(SETUP_MOVE_REACH)] ? $::env(SETUP_MOVE_REACH) : 40.0}]]

proc setup_moves_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every gate output is a candidate, not only the worst path's: the worst
# path of an endpoint hides the next one, with a weak gate of its own, that
# a move on the first leaves in front. The slack of a pin is that of the
# worst path through it.
set moved {}
foreach driver [$block getInsts] {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lappend loads [$other getInst]
        }
        if {[llength $loads] != 1} continue
        set buffer [lindex $loads 0]
        if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
        if {[$buffer getPlacementStatus] in {FIRM LOCKED}} continue
        lassign [setup_moves_centre $driver] x y
        lassign [setup_moves_centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $reach} continue
        set pin [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > $::env(SETUP_MOVE_SLACK)} continue
        # Beside the driver: the legalizer finds the nearest free site.
        $buffer setLocation [expr {$x - [[$buffer getBBox] getDX] / 2}] [lindex [$driver getLocation] 1]
        dict set moved [$buffer getName] [$driver getName]
        # With SETUP_MOVE_RESIZE = 1 the buffer, which now drives the wire
        # that the gate drove, takes a drive for its length: buf_4 from
        # 100 um, buf_8 from 200 um and buf_16 from 400 um (about 0.2 fF an
        # um, so 80 fF of wire for buf_16). A larger buffer stays.
        if {[info exists ::env(SETUP_MOVE_RESIZE)] && $::env(SETUP_MOVE_RESIZE) eq "1"} {
            set microns [ord::dbu_to_microns $distance]
            set size [expr {$microns >= 400 ? 16 : $microns >= 200 ? 8 : $microns >= 100 ? 4 : 0}]
            regexp {_(\d+)$} [[$buffer getMaster] getName] -> current
            if {$size > $current} {
                $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
                utl::info FLW 933 "setup_moves.tcl: [$buffer getName] sized from sg13g2_buf_$current to sg13g2_buf_$size for its [format %.0f $microns] um"
            }
        }
        utl::info FLW 931 "setup_moves.tcl: [$buffer getName] ([[$buffer getMaster] getName]) moved [format %.0f [ord::dbu_to_microns $distance]] um to its driver [$driver getName] ([$master getName]), slack [format %.3f $slack] ns"
    }
}
utl::info FLW 932 "setup_moves.tcl: [dict size $moved] buffers moved"
