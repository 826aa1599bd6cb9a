# Spreading of an ECO's new cells before legalization
#
# eco_spread_cells BLOCK CELLS CAP BIN RADIUS PAD moves each cell of CELLS,
# in list order, from where it stands to the nearest square of BIN um whose
# cell area, with the cell and PAD free sites on either side of it added,
# stays within CAP of the square's row area. The released cells, macros and
# the cells already moved count into each square. A square that rows cover
# less than half of takes no cell, so macros, their halos and the core's
# edge stay free. Where no square within RADIUS um has room, the cell goes
# to the square within RADIUS that it fills least, so that no cell travels
# far from the logic it joins. The legalizer then only has to find a site
# inside a square that has room, and does not pack a cone into the sites
# next to its registers as it did without this step (ECO rounds ep2 and ep3
# of the partition). Returns the number of cells moved, the number that
# found no square under CAP, and the largest move in um.
# Adds the area of BOX to each square of BIN that it covers, in the dict
# named DNAME, keyed "x,y"
proc eco_square_area {dname box bin} {
    upvar $dname area
    for {set bx [expr {[$box xMin] / $bin}]} {$bx * $bin < [$box xMax]} {incr bx} {
        set x0 [expr {max([$box xMin], $bx * $bin)}]
        set x1 [expr {min([$box xMax], ($bx + 1) * $bin)}]
        for {set by [expr {[$box yMin] / $bin}]} {$by * $bin < [$box yMax]} {incr by} {
            set y0 [expr {max([$box yMin], $by * $bin)}]
            set y1 [expr {min([$box yMax], ($by + 1) * $bin)}]
            if {$x1 > $x0 && $y1 > $y0} {
                dict incr area "$bx,$by" [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
}

proc eco_spread_cells {block cells cap bin_um radius_um pad} {
    set bin [ord::microns_to_dbu $bin_um]
    set core [$block getCoreArea]
    set nx [expr {([$core xMax] + $bin - 1) / $bin}]
    set ny [expr {([$core yMax] + $bin - 1) / $bin}]
    set moving {}
    foreach inst $cells {
        dict set moving [$inst getName] 1
    }
    # Row area (capacity) and cell area of each square
    set capacity {}
    foreach row [$block getRows] {
        eco_square_area capacity [$row getBBox] $bin
    }
    set used {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        eco_square_area used [$inst getBBox] $bin
    }
    set full [expr {$bin * $bin}]
    set moved 0
    set over 0
    set farthest 0.0
    set limit [expr {int(ceil($radius_um / double($bin_um)))}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {([$master getWidth] + 2 * $pad * $site) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        set hx [expr {$cx / $bin}]
        set hy [expr {$cy / $bin}]
        set best {}
        set fallback {}
        set fallback_fill {}
        for {set r 0} {$r <= $limit && ![llength $best]} {incr r} {
            set best_distance {}
            for {set bx [expr {$hx - $r}]} {$bx <= $hx + $r} {incr bx} {
                if {$bx < 0 || $bx >= $nx} continue
                for {set by [expr {$hy - $r}]} {$by <= $hy + $r} {incr by} {
                    if {$by < 0 || $by >= $ny} continue
                    if {max(abs($bx - $hx), abs($by - $hy)) != $r} continue
                    set key "$bx,$by"
                    if {![dict exists $capacity $key]} continue
                    set room [dict get $capacity $key]
                    if {$room < $full / 2} continue
                    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
                    # The nearest point of the square to the cell's centre
                    set px [expr {min(max($cx, $bx * $bin), ($bx + 1) * $bin - 1)}]
                    set py [expr {min(max($cy, $by * $bin), ($by + 1) * $bin - 1)}]
                    set fill [expr {($taken + $area) / double($room)}]
                    if {$fallback_fill eq "" || $fill < $fallback_fill} {
                        set fallback_fill $fill
                        set fallback [list $key $px $py]
                    }
                    if {$taken + $area > $cap * $room} continue
                    set distance [expr {hypot($px - $cx, $py - $cy)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best_distance $distance
                        set best [list $key $px $py]
                    }
                }
            }
        }
        if {![llength $best]} {
            if {![llength $fallback]} {
                utl::error FLW 920 "eco_spread.tcl: no square of $bin_um um within $radius_um um has rows for [$inst getName]"
            }
            set best $fallback
            incr over
        }
        lassign $best key px py
        dict incr used $key $area
        if {$px != $cx || $py != $cy} {
            incr moved
            set farthest [expr {max($farthest, hypot($px - $cx, $py - $cy) / [ord::microns_to_dbu 1.0])}]
            set core_x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set core_y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $core_x $core_y
        }
    }
    return [list $moved $over $farthest]
}
