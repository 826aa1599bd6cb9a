# Leaf clock buffers over the library's fanout limit on a timing round's
# routed database
#
# openroad -exit eco_clock_fanout.tcl, with ECO_ROUTED_ODB (read, and
# written again if anything changes), ECO_RELEASED_ODB (the released
# database), ECO_MAX_FANOUT (the Liberty's limit, 8), ECO_OUT (the round's
# output, whose root names the guide file), ECO_THREADS and the level's
# global-route settings (FASTROUTE_TCL, COMMON_FLOW).
#
# A leaf gate that eco_paths.tcl splits takes its clone's clock from the
# gate's own leaf buffer, which then drove 9 gates in the partition's third
# round (pr3, sign-off sr6: clkbuf_leaf_246_clk, at most 8). Each new gate
# over the limit goes to the nearest other leaf buffer of the same clock
# root that has room, and only the nets whose pins change are routed again.
# Nothing is written where no buffer is over the limit.

set_thread_count $::env(ECO_THREADS)
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $::env(ECO_RELEASED_ODB)
set released {}
foreach inst [[[$released_db getChip] getBlock] getInsts] {
    dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $released_db
if {![dict size $released]} {
    utl::error FLW 850 "eco_clock_fanout.tcl: $::env(ECO_RELEASED_ODB) holds no cells"
}

read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]
set limit $::env(ECO_MAX_FANOUT)

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    return $loads
}

proc is_clock_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The port or the first cell that is not a buffer above a clock net
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_clock_buffer $inst]} {
            return [$inst getName]
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
            return ""
        }
        set net $input
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers: clock nets driven by a buffer
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    dict set leaves [$net getName] [list $net [llength [clock_loads $net]] [clock_root $net]]
}

set changed {}
set moved 0
dict for {name entry} $leaves {
    lassign $entry net count root
    if {$count <= $limit} continue
    if {$root eq ""} {
        utl::error FLW 851 "eco_clock_fanout.tcl: the clock net $name has no root"
    }
    # New leaf gates on this buffer, each to the nearest leaf buffer of the
    # same root with room
    foreach iterm [clock_loads $net] {
        if {$count <= $limit} break
        set gate [$iterm getInst]
        if {[dict exists $released [$gate getName]] || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
        lassign [center $gate] gx gy
        set best ""
        set best_distance 0
        dict for {other other_entry} $leaves {
            lassign $other_entry other_net other_count other_root
            if {$other eq $name || $other_root ne $root || $other_count >= $limit} continue
            lassign [center [[$other_net getFirstOutput] getInst]] bx by
            set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 852 "eco_clock_fanout.tcl: no leaf buffer of $root has room for [$gate getName]"
        }
        set best_net [lindex [dict get $leaves $best] 0]
        $iterm disconnect
        $iterm connect $best_net
        incr count -1
        dict set leaves $name [list $net $count $root]
        dict set leaves $best [list $best_net [expr {[lindex [dict get $leaves $best] 1] + 1}] $root]
        dict set changed $name $net
        dict set changed $best $best_net
        incr moved
        utl::info FLW 853 [format "eco_clock_fanout.tcl: leaf gate %s from %s (%d loads) to %s, %.1f um away" \
            [$gate getName] $name [expr {$count + 1}] $best [ord::dbu_to_microns $best_distance]]
    }
    if {$count > $limit} {
        utl::error FLW 854 "eco_clock_fanout.tcl: $name still drives $count loads, and no new leaf gate of it can move"
    }
}
if {!$moved} {
    utl::info FLW 855 "eco_clock_fanout.tcl: no leaf buffer over $limit loads, nothing written"
    exit
}

# The changed nets routed again on the guides of the others
source $::env(COMMON_FLOW)/eco_guides.tcl
set guide_file [file rootname $::env(ECO_OUT)].clock_fanout.guide
eco_write_guides $block $guide_file
read_guides $guide_file
source $::env(FASTROUTE_TCL)
source $::env(COMMON_FLOW)/layer_adjustments.tcl
global_route -start_incremental
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental
detailed_route -save_guide_updates -verbose 1
foreach net [dict values $changed] {
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 856 "eco_clock_fanout.tcl: [$net getName] is left without wires"
    }
}
source $::env(COMMON_FLOW)/eco_inputs.tcl
set open_inputs [eco_open_inputs $block]
if {[llength $open_inputs]} {
    utl::error FLW 857 "eco_clock_fanout.tcl: [llength $open_inputs] open inputs: [lrange $open_inputs 0 9]"
}
file copy -force $::env(ECO_ROUTED_ODB) [file rootname $::env(ECO_ROUTED_ODB)].before_clock_fanout.odb
write_db $::env(ECO_ROUTED_ODB)
utl::info FLW 858 "eco_clock_fanout.tcl: $moved leaf gates moved, [dict size $changed] clock nets routed again"
