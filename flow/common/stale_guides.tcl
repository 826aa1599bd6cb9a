# Nets whose global-route guides miss one of their pins

# A pin is reached when a guide that spans the pin's layer covers a GCell
# under the pin's shapes. The averaged pin location (getAvgXY) is no
# substitute: it can lie outside the pin's shapes, or in the next GCell
# where the pin crosses a GCell line, and it flagged about one net in seven
# of the routed partition.
#
# The access rule is stricter and is the global router's own: the guide must
# cover the GCell of the pin's preferred access point, which is where the
# router puts the pin and where repair looks for it when it builds a buffer
# tree from the route (RSZ-0074). The detailed router's saved guides often
# take the neighbouring GCell for a pin whose access point lies on a GCell
# line, so on a database that has been through detailed_route
# -save_guide_updates this rule also flags nets that are routed correctly.

# Index of the GCell that holds a coordinate: a point on a GCell line
# belongs to the GCell above it, as in the router.
proc stale_guides_cell {lines value} {
    set index [lsearch -bisect -integer $lines $value]
    return [expr {max($index, 0)}]
}

# Centre of GCell index along one axis, the last GCell reaching the die edge
proc stale_guides_centre {lines index edge} {
    set low [lindex $lines $index]
    set high [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $edge}]
    return [expr {($low + $high) / 2}]
}

# GCell centres under a rectangle, as {level x y}
proc stale_guides_rect_cells {grid level rect} {
    lassign $grid columns rows right top
    lassign $rect x0 y0 x1 y1
    set cells {}
    for {set i [stale_guides_cell $columns $x0]} {$i <= [stale_guides_cell $columns $x1]} {incr i} {
        set x [stale_guides_centre $columns $i $right]
        for {set j [stale_guides_cell $rows $y0]} {$j <= [stale_guides_cell $rows $y1]} {incr j} {
            lappend cells [list $level $x [stale_guides_centre $rows $j $top]]
        }
    }
    return $cells
}

# Candidate GCells of one pin, as {level x y}. Access points are relative
# to the cell's location, already in its orientation.
proc stale_guides_iterm_cells {grid iterm rule} {
    lassign $grid columns rows right top
    set cells {}
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    set points [expr {$rule eq "access" ? [$iterm getPrefAccessPoints] : {}}]
    foreach point $points {
        lassign [$point getPoint] x y
        incr x $origin_x
        incr y $origin_y
        set x [stale_guides_centre $columns [stale_guides_cell $columns $x] $right]
        set y [stale_guides_centre $rows [stale_guides_cell $rows $y] $top]
        lappend cells [list [[$point getLayer] getRoutingLevel] $x $y]
    }
    if {[llength $cells]} {
        return $cells
    }
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend cells {*}[stale_guides_rect_cells $grid [$layer getRoutingLevel] \
            [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    return $cells
}

proc stale_guides_bterm_cells {grid bterm rule} {
    lassign $grid columns rows right top
    set cells {}
    set bpins [expr {$rule eq "access" ? [$bterm getBPins] : {}}]
    foreach bpin $bpins {
        foreach point [$bpin getAccessPoints] {
            lassign [$point getPoint] x y
            set x [stale_guides_centre $columns [stale_guides_cell $columns $x] $right]
            set y [stale_guides_centre $rows [stale_guides_cell $rows $y] $top]
            lappend cells [list [[$point getLayer] getRoutingLevel] $x $y]
        }
    }
    if {[llength $cells]} {
        return $cells
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend cells {*}[stale_guides_rect_cells $grid [[$box getTechLayer] getRoutingLevel] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $cells
}

# One pin is reached when some guide spans its layer and holds the centre
# of one of its GCells.
proc stale_guides_reached {guides cells} {
    foreach cell $cells {
        lassign $cell level x y
        foreach guide $guides {
            lassign $guide low high x0 y0 x1 y1
            if {$level >= $low && $level <= $high && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 1
            }
        }
    }
    return 0
}

# The first pin of a net that its guides miss, as inst/term or port name;
# empty when every pin is reached
proc stale_guides_missed_pin {grid net rule} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set levels [list [[$guide getLayer] getRoutingLevel] [[$guide getViaLayer] getRoutingLevel]]
        lappend guides [list {*}[lsort -integer $levels] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
        if {![stale_guides_reached $guides [stale_guides_iterm_cells $grid $iterm $rule]]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {![stale_guides_reached $guides [stale_guides_bterm_cells $grid $bterm $rule]]} {
            return [$bterm getName]
        }
    }
    return ""
}

# Signal nets of two pins or more, at least one of them on a cell, whose
# guides miss a pin or that have no guides, by rule shapes (the default) or
# access. The result is a list of {net pin} pairs, with pin empty for a net
# without guides. The block must hold a GCell grid, which read_guides and
# global_route create.
proc stale_guide_nets {block {rule shapes}} {
    if {$rule ni {shapes access}} {
        utl::error FLW 935 "stale_guides.tcl: rule $rule, not shapes or access"
    }
    set gcells [$block getGCellGrid]
    if {$gcells eq "NULL"} {
        utl::error FLW 936 "stale_guides.tcl: the block has no GCell grid"
    }
    set columns [$gcells getGridX]
    set rows [$gcells getGridY]
    if {[llength $columns] < 2 || [llength $rows] < 2} {
        utl::error FLW 937 "stale_guides.tcl: the GCell grid has [llength $columns] columns and [llength $rows] rows"
    }
    set die [$block getDieArea]
    set grid [list $columns $rows [$die xMax] [$die yMax]]

    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
        if {![llength [$net getGuides]]} {
            lappend found [list $net ""]
            continue
        }
        set pin [stale_guides_missed_pin $grid $net $rule]
        if {$pin ne ""} {
            lappend found [list $net $pin]
        }
    }
    return $found
}
