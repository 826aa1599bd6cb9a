# Local supply straps and vias where the top's static drop peaks

# ORFS sources its hooks inside a procedure. The settings are therefore
# namespace variables, and the work runs in procedures, where no name can
# fall through to a global of the same name.
namespace eval ir_straps {

variable block [ord::get_db_block]
variable tech [ord::get_db_tech]
variable die [$block getDieArea]
variable top_metal1 [$tech findLayer TopMetal1]
variable top_metal2 [$tech findLayer TopMetal2]
variable top_via2 [$tech findLayer TopVia2]
variable metal1 [$tech findLayer Metal1]

proc supply_net {type} {
    variable block
    foreach net [$block getNets] {
        if {[$net getSigType] eq $type} {
            return $net
        }
    }
    utl::error FLW 919 "ir_straps.tcl: no $type net"
}
variable power [supply_net POWER]
variable ground [supply_net GROUND]
variable opposite [dict create $power $ground $ground $power]

# TM2.bR: lines over 5 um wide that run side by side for more than 50 um
# keep 5 um apart. The technology LEF does not carry the rule.
variable tm2_space [ord::microns_to_dbu 5.0]

# Rectangles
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc grow {rect amount} {
    lassign $rect x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc rect_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Stretches of low to high that a list of {from to} spans leaves free
proc free_intervals {low high spans} {
    set free {}
    set start $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $start} {
            lappend free [list $start [expr {min($from, $high)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
        lappend free [list $start $high]
    }
    set kept {}
    foreach interval $free {
        if {[lindex $interval 1] > [lindex $interval 0]} {
            lappend kept $interval
        }
    }
    return $kept
}

# Supply wires of a net on a layer, as {sbox rect} pairs
proc supply_wires {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend found [list $box [rect_of $box]]
            }
        }
    }
    return $found
}

# Supply vias of a net through a cut layer, as rectangles
proc supply_vias {net cut} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $cut} {
                    lappend found [rect_of $box]
                    break
                }
            }
        }
    }
    return $found
}

# Pin shapes of an instance on a net and layer, in the top's frame
proc pin_rects {inst net layer} {
    set matrices {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
        MY {-1 0 0 1} MYR90 {0 -1 -1 0} MX {1 0 0 -1} MXR90 {0 1 1 0}}
    lassign [dict get $matrices [$inst getOrient]] a b c d
    lassign [$inst getOrigin] x y
    set rects {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                set x0 [expr {$a * [$box xMin] + $b * [$box yMin] + $x}]
                set y0 [expr {$c * [$box xMin] + $d * [$box yMin] + $y}]
                set x1 [expr {$a * [$box xMax] + $b * [$box yMax] + $x}]
                set y1 [expr {$c * [$box xMax] + $d * [$box yMax] + $y}]
                lappend rects [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
        }
    }
    return $rects
}

# Signal shapes
# On a routed database the new metal must keep clear of the signal wires,
# which are gathered here once. A via counts on both of its metals. At the
# power grid step there are none.
variable signals [dict create]
proc gather_signals {} {
    variable block
    variable signals
    set signals [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach layer $layers {
                    dict lappend signals [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
}

# Twice the layer's least spacing, which covers the wide-line entries of
# the lower metals' spacing tables for the via stacks' pads.
proc clear_of_signals {layer rect} {
    variable signals
    if {![dict exists $signals [$layer getName]]} {
        return 1
    }
    set near [grow $rect [expr {2 * [$layer getSpacing]}]]
    foreach shape [dict get $signals [$layer getName]] {
        if {[llength [overlap $near $shape]]} {
            return 0
        }
    }
    return 1
}

# Via arrays
# A new array takes the cut size, spacing and largest enclosure of an array
# that pdngen made through the same cut layer.
proc cut_model {cut} {
    variable block
    foreach via [$block getVias] {
        if {[$via hasParams] && [[$via getViaParams] getCutLayer] eq $cut} {
            return [$via getViaParams]
        }
    }
    utl::error FLW 912 "ir_straps.tcl: no pdngen via through [$cut getName] to copy"
}

proc via_array {swire cut rect} {
    variable block
    set model [cut_model $cut]
    set size [$model getXCutSize]
    set spacing [$model getXCutSpacing]
    set enclosure [expr {max([$model getXBottomEnclosure], [$model getYBottomEnclosure],
                             [$model getXTopEnclosure], [$model getYTopEnclosure])}]
    lassign $rect x0 y0 x1 y1
    set columns [expr {($x1 - $x0 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
    if {$columns < 1 || $rows < 1} {
        return 0
    }
    set name "ir_[$cut getName]_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer [$model getBottomLayer]
        $params setCutLayer $cut
        $params setTopLayer [$model getTopLayer]
        $params setXCutSize $size
        $params setYCutSize $size
        $params setXCutSpacing $spacing
        $params setYCutSpacing $spacing
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    return 1
}

# Partitions and spine
# A partition is a block whose supply pins are on TopMetal1, and the spine
# lies between the rows of partitions.
proc find_spine {} {
    variable block
    variable die
    variable power
    variable top_metal1
    variable partitions
    variable lower_row
    variable upper_row
    variable spine_low
    variable spine_high
    variable long
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [llength [pin_rects $inst $power $top_metal1]]} {
            lappend partitions $inst
        }
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set lower_row {}
    set upper_row {}
    foreach inst $partitions {
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 < $middle} {
            lappend lower_row $inst
        } else {
            lappend upper_row $inst
        }
    }
    if {![llength $lower_row] || ![llength $upper_row]} {
        utl::error FLW 913 "ir_straps.tcl: no row of partitions on each side of the spine"
    }
    set spine_low [tcl::mathfunc::max {*}[lmap inst $lower_row {[$inst getBBox] yMax}]]
    set spine_high [tcl::mathfunc::min {*}[lmap inst $upper_row {[$inst getBBox] yMin}]]
    set long [expr {[$die dx] / 2}]
}

# Bridges across the spine's edges
# The spine is 4.5 TopMetal2 periods tall, so each of its edges lies under
# a strap of one rail only, and the other rail reaches the spine from the
# far row alone. A jumper of that rail crosses the edge through a window
# cut in the edge strap, joins the rail's straps on both sides of the edge
# and lands on the partitions' pins by a via array.
proc bridge {row edge} {
    variable power
    variable ground
    variable opposite
    variable top_metal1
    variable top_metal2
    variable top_via2
    variable spine_low
    variable spine_high
    variable long
    variable tm2_space
    set spine_side [expr {$edge == $spine_high ? -1 : 1}]

    set edge_straps {}
    foreach net [list $power $ground] {
        foreach wire [supply_wires $net $top_metal2] {
            lassign [lindex $wire 1] x0 y0 x1 y1
            if {$y0 < $edge && $edge < $y1 && $x1 - $x0 > $long} {
                lappend edge_straps [list $net {*}$wire]
            }
        }
    }
    if {![llength $edge_straps]} {
        utl::error FLW 914 "ir_straps.tcl: no TopMetal2 strap over the spine edge at [ord::dbu_to_microns $edge] um"
    }
    set edge_net [lindex $edge_straps 0 0]
    set net [dict get $opposite $edge_net]
    set width [expr {[lindex $edge_straps 0 2 3] - [lindex $edge_straps 0 2 1]}]

    # Nearest straps of the jumper's rail in the spine and over the row
    set near {}
    set far {}
    foreach wire [supply_wires $net $top_metal2] {
        lassign [lindex $wire 1] x0 y0 x1 y1
        if {$x1 - $x0 <= $long} continue
        set centre [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($centre - $edge)}]
        if {$y0 >= $spine_low && $y1 <= $spine_high} {
            if {![llength $near] || $distance < [lindex $near 0]} {
                set near [list $distance [lindex $wire 1]]
            }
        } elseif {($centre - $edge) * $spine_side < 0} {
            if {![llength $far] || $distance < [lindex $far 0]} {
                set far [list $distance [lindex $wire 1]]
            }
        }
    }
    if {![llength $near] || ![llength $far]} {
        utl::error FLW 915 "ir_straps.tcl: no [$net getName] strap on both sides of the spine edge"
    }
    lassign [lindex $near 1] - near_low - near_high
    lassign [lindex $far 1] - far_low - far_high
    set low [expr {$spine_side < 0 ? $near_low : $far_high}]
    set high [expr {$spine_side < 0 ? $far_low : $near_high}]
    # power_sources.tcl takes every TopMetal2 box whose middle lies over a
    # partition as a row of crossings, so the jumper's middle stays in the
    # spine.
    if {(($low + $high) / 2 - $edge) * $spine_side <= 0} {
        utl::error FLW 916 "ir_straps.tcl: a jumper across [ord::dbu_to_microns $edge] um would centre over a partition"
    }

    # Windows
    # One jumper is centred on each of the row's pins of the jumper's rail
    # that reach the edge, where the window keeps clear of every via on the
    # edge strap.
    set edge_vias [supply_vias $edge_net $top_via2]
    set pins {}
    foreach inst $row {
        lappend pins {*}[pin_rects $inst $net $top_metal1]
    }
    set centres {}
    foreach pin $pins {
        if {[lindex $pin 1] < $high && [lindex $pin 3] > $low} {
            lappend centres [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
        }
    }
    set jumpers {}
    set windows {}
    foreach centre [lsort -unique -integer $centres] {
        set jumper [list [expr {$centre - $width / 2}] $low [expr {$centre + $width / 2}] $high]
        set window [grow $jumper $tm2_space]
        set blocked [expr {![clear_of_signals $top_metal2 $jumper]}]
        foreach via $edge_vias {
            if {[llength [overlap $window $via]]} {
                set blocked 1
            }
        }
        foreach wire [supply_wires $edge_net $top_metal2] {
            lassign [lindex $wire 1] - y0 - y1
            if {!($y0 < $edge && $edge < $y1) && [llength [overlap $window [lindex $wire 1]]]} {
                set blocked 1
            }
        }
        if {$blocked} continue
        lappend jumpers $jumper
        lappend windows [list [lindex $window 0] [lindex $window 2]]
    }

    # Edge strap and its pins, cut at the windows
    # A piece that no via joins to the grid is left out.
    foreach strap $edge_straps {
        lassign $strap - box rect
        lassign $rect x0 y0 x1 y1
        set swire [$box getSWire]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach piece [free_intervals $x0 $x1 $windows] {
            set rect [list [lindex $piece 0] $y0 [lindex $piece 1] $y1]
            if {[llength [lmap via $edge_vias {expr {[llength [overlap $rect $via]] ? 1 : [continue]}}]]} {
                odb::dbSBox_create $swire $top_metal2 {*}$rect $shape
            }
        }
    }
    # pdngen draws all of a net's pin shapes in one pin, which is drawn again
    # with the edge strap's shape in pieces.
    foreach bterm [$edge_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set cut 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lassign [rect_of $box] x0 y0 x1 y1
                if {$layer ne $top_metal2 || !($y0 < $edge && $edge < $y1)} {
                    lappend shapes [list $layer $x0 $y0 $x1 $y1]
                    continue
                }
                set cut 1
                foreach piece [free_intervals $x0 $x1 $windows] {
                    set rect [list [lindex $piece 0] $y0 [lindex $piece 1] $y1]
                    if {[llength [lmap via $edge_vias {expr {[llength [overlap $rect $via]] ? 1 : [continue]}}]]} {
                        lappend shapes [list $layer {*}$rect]
                    }
                }
            }
            if {!$cut} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set new_pin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $new_pin {*}$shape
            }
            $new_pin setPlacementStatus $status
        }
    }

    # Jumpers and their vias
    # The new arrays keep a cut spacing from those already on the pins.
    set swire [odb::dbSWire_create $net ROUTED]
    set own_vias [supply_vias $net $top_via2]
    set spacing [[cut_model $top_via2] getXCutSpacing]
    set landings $pins
    foreach wire [supply_wires $net $top_metal1] {
        lappend landings [lindex $wire 1]
    }
    set arrays 0
    foreach jumper $jumpers {
        odb::dbSBox_create $swire $top_metal2 {*}$jumper STRIPE

        # A pin drawn twice over (a widened strap over its first width) is
        # landed on once, by the largest overlap.
        set areas {}
        foreach landing $landings {
            set area [overlap $jumper $landing]
            if {[llength $area]} {
                lassign $area x0 y0 x1 y1
                lappend areas [list {*}$area [expr {($x1 - $x0) * ($y1 - $y0)}]]
            }
        }
        set used {}
        foreach area [lsort -integer -decreasing -index 4 $areas] {
            set area [lrange $area 0 3]
            if {[llength [lmap other $used {expr {[llength [overlap $area $other]] ? 1 : [continue]}}]]} continue
            lappend used $area
            lassign $area x0 y0 x1 y1
            set taken {}
            foreach via $own_vias {
                if {[llength [overlap [grow $area $spacing] $via]]} {
                    lappend taken [list [expr {[lindex $via 1] - $spacing}] [expr {[lindex $via 3] + $spacing}]]
                }
            }
            foreach piece [free_intervals $y0 $y1 $taken] {
                incr arrays [via_array $swire $top_via2 [list $x0 [lindex $piece 0] $x1 [lindex $piece 1]]]
            }
        }
    }
    utl::info FLW 917 "ir_straps.tcl: [llength $jumpers] [$net getName] jumpers across the spine edge at\
        [ord::dbu_to_microns $edge] um, $arrays via arrays"
}

# Margin straps
# pdngen leaves some margin straps in pieces (the east margin's VSS strap
# beside the east pin column). Each gap is filled at the width of the
# strap's longest piece, as far as the other rail's metal, the partitions
# and any signal wire allow, and joined to the TopMetal2 straps above and
# to the Metal1 rails below by the via stack of the strap's own rail
# crossings.
proc fill_margins {} {
    variable die
    variable power
    variable ground
    variable opposite
    variable top_metal1
    variable top_metal2
    variable top_via2
    variable metal1
    variable partitions
    variable signals
    set west_edge [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
    set east_edge [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]
    set partition_boxes [lmap inst $partitions {rect_of [$inst getBBox]}]
    set spacing [$top_metal1 getSpacing]
    set filled 0
    set stacks 0
    foreach margin [list [list [$die xMin] $west_edge] [list $east_edge [$die xMax]]] {
        lassign $margin left right
        foreach net [list $power $ground] {
            set pieces {}
            foreach wire [supply_wires $net $top_metal1] {
                lassign [lindex $wire 1] x0 y0 x1 y1
                if {$x0 >= $left && $x1 <= $right} {
                    lappend pieces [lindex $wire 1]
                }
            }
            if {[llength $pieces] < 2} continue
            set main [lindex [lsort -integer -decreasing -index 4 [lmap piece $pieces {list {*}$piece [expr {[lindex $piece 3] - [lindex $piece 1]}]}]] 0]
            lassign $main strap_left - strap_right -
            set centre [expr {($strap_left + $strap_right) / 2}]
            set spans {}
            foreach piece $pieces {
                if {[lindex $piece 2] > $strap_left && [lindex $piece 0] < $strap_right} {
                    lappend spans [list [lindex $piece 1] [lindex $piece 3]]
                }
            }
            set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
            set top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]

            set others [lmap wire [supply_wires [dict get $opposite $net] $top_metal1] {lindex $wire 1}]
            lappend others {*}$partition_boxes
            if {[dict exists $signals TopMetal1]} {
                lappend others {*}[dict get $signals TopMetal1]
            }

            set stack {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] || [lindex [$box getViaXY] 0] != $centre} continue
                    set via [$box getBlockVia]
                    if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] <= [$top_metal1 getRoutingLevel]} {
                        dict set stack [$via getName] $via
                    }
                }
            }

            set swire [odb::dbSWire_create $net ROUTED]
            foreach gap [free_intervals $bottom $top $spans] {
                set column [list $strap_left [lindex $gap 0] $strap_right [lindex $gap 1]]
                set blocked {}
                foreach shape $others {
                    if {[llength [overlap [grow $column $spacing] $shape]]} {
                        lappend blocked [list [expr {[lindex $shape 1] - $spacing}] [expr {[lindex $shape 3] + $spacing}]]
                    }
                }
                foreach piece [free_intervals {*}$gap $blocked] {
                    lassign $piece low high
                    if {$high - $low < [ord::microns_to_dbu 10.0]} continue
                    set fill [list $strap_left $low $strap_right $high]
                    odb::dbSBox_create $swire $top_metal1 {*}$fill STRIPE
                    incr filled

                    foreach wire [supply_wires $net $top_metal2] {
                        set area [overlap $fill [lindex $wire 1]]
                        if {[llength $area]} {
                            via_array $swire $top_via2 $area
                        }
                    }

                    foreach wire [supply_wires $net $metal1] {
                        set rail [lindex $wire 1]
                        if {![dict size $stack] || ![llength [overlap $fill $rail]]} continue
                        set y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
                        if {$y < $low || $y > $high} continue
                        set fits 1
                        dict for {name via} $stack {
                            set box [$via getBBox]
                            set rect [list [expr {$centre + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$centre + [$box xMax]}] [expr {$y + [$box yMax]}]]
                            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                                if {$layer ne $metal1 && ![clear_of_signals $layer $rect]} {
                                    set fits 0
                                }
                            }
                        }
                        if {!$fits} continue
                        dict for {name via} $stack {
                            odb::dbSBox_create $swire $via $centre $y STRIPE
                        }
                        incr stacks
                    }
                }
            }
        }
    }
    utl::info FLW 918 "ir_straps.tcl: $filled margin strap gaps filled, $stacks rail via stacks"
}

}

ir_straps::gather_signals
ir_straps::find_spine
ir_straps::bridge $ir_straps::lower_row $ir_straps::spine_low
ir_straps::bridge $ir_straps::upper_row $ir_straps::spine_high
ir_straps::fill_margins
