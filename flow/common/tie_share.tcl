# Shared tie cells
#
# The flow's floorplan step gives every constant input a tie cell of its own
# (repair_tie_fanout), and the leaf clock gates come with two more each. In
# the partition of run e9 that made 4,122 tie cells, 3,442 of them with one
# load (3,121 the reset pins of registers without a reset), 1.13% of the
# core. Here ties of one kind that lie close together are merged: each kept
# tie drives at most TIE_SHARE_FANOUT loads (the library's fanout limit is
# 8), all within TIE_SHARE_RADIUS um of it (Manhattan, 30 by default), so
# that the added wire stays short. On e9's final database this removes 3,040
# of the 4,122 ties (0.83% of the core). Ties without a load are removed. A constant has no
# timing, and the loads see one tie's output as before.
#
# Sourced from a hook: tie_share::run merges and returns the number of ties
# removed. The caller legalizes the placement afterwards.

namespace eval tie_share {}

proc tie_share::run {} {
    set block [ord::get_db_block]
    set radius [ord::microns_to_dbu [expr {[info exists ::env(TIE_SHARE_RADIUS)] ? $::env(TIE_SHARE_RADIUS) : 30}]]
    set fanout [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]
    set before 0
    set removed 0

    # Ties by master, each with its output pin, net, loads and location.
    # A tie whose net also has another driver or a port is left alone.
    set ties [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match sg13g2_tie* $name]} continue
        incr before
        set out ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
                set out $iterm
            }
        }
        if {$out eq ""} {
            utl::error FLW 997 "tie_share.tcl: [$inst getName] has no output pin"
        }
        set net [$out getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        if {[llength [$net getBTerms]] || [$inst isDoNotTouch] || [$net isDoNotTouch]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $out} { lappend loads $iterm }
        }
        if {[llength $loads] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend ties $name [list $inst $net $loads $x $y]
    }

    foreach name [dict keys $ties] {
        # Buckets of one radius square; a tie looks only at its own bucket
        # and the eight around it.
        set entries [lsort -integer -index 3 [dict get $ties $name]]
        set buckets [dict create]
        set i 0
        foreach entry $entries {
            lassign $entry inst net loads x y
            dict lappend buckets "[expr {$x / $radius}],[expr {$y / $radius}]" $i
            set count($i) [llength $loads]
            set alive($i) 1
            incr i
        }
        for {set k 0} {$k < [llength $entries]} {incr k} {
            if {!$alive($k) || $count($k) >= $fanout} continue
            lassign [lindex $entries $k] inst net loads x y
            set bx [expr {$x / $radius}]
            set by [expr {$y / $radius}]
            # Candidates by distance, nearest first
            set near {}
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                    if {![dict exists $buckets $key]} continue
                    foreach j [dict get $buckets $key] {
                        if {$j == $k || !$alive($j)} continue
                        lassign [lindex $entries $j] - - - xj yj
                        set d [expr {abs($xj - $x) + abs($yj - $y)}]
                        if {$d <= $radius} { lappend near [list $j $d] }
                    }
                }
            }
            foreach candidate [lsort -integer -index 1 $near] {
                set j [lindex $candidate 0]
                if {$count($k) + $count($j) > $fanout} continue
                lassign [lindex $entries $j] inst_j net_j loads_j
                foreach iterm $loads_j {
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbInst_destroy $inst_j
                odb::dbNet_destroy $net_j
                set count($k) [expr {$count($k) + $count($j)}]
                set alive($j) 0
                incr removed
                if {$count($k) >= $fanout} break
            }
        }
        array unset count
        array unset alive
    }
    utl::info FLW 999 "tie_share.tcl: $before tie cells, $removed removed"
    return $removed
}
