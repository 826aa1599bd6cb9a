# Start positions of an ECO's new cells, from the released logic that they replace

# Row area of the block, as rectangles of rows with the same extent in x
proc eco_row_areas {block} {
    set runs {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend runs "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
    set areas {}
    dict for {extent spans} $runs {
        lassign $extent x0 x1
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] y0 y1
        foreach span [lrange $spans 1 end] {
            lassign $span low high
            if {$low <= $y1} {
                set y1 [expr {max($y1, $high)}]
                continue
            }
            lappend areas [list $x0 $y0 $x1 $y1]
            lassign $span y0 y1
        }
        lappend areas [list $x0 $y0 $x1 $y1]
    }
    return $areas
}

# The point of the row area nearest to x y
proc eco_project {areas x y} {
    set best [list $x $y]
    set distance inf
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set here [expr {abs($px - $x) + abs($py - $y)}]
        if {$here < $distance} {
            set distance $here
            set best [list $px $py]
            if {$here == 0} break
        }
    }
    return $best
}

# Cells that the sweep will remove, found the way sweep does it but without
# removing anything. Nets in keep get new loads later and stay.
proc eco_doomed_cells {block lost_nets keep} {
    set doomed {}
    set worklist $lost_nets
    while {[llength $worklist]} {
        set name [lindex $worklist end]
        set worklist [lrange $worklist 0 end-1]
        if {[dict exists $keep $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} continue
        set live 0
        foreach iterm [net_loads $net] {
            if {![dict exists $doomed [[$iterm getInst] getName]]} {
                set live 1
                break
            }
        }
        if {$live} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $doomed [$inst getName]]} continue
        if {[string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master] || [[$inst getMaster] isBlock]} continue
        dict set doomed [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend worklist [$input getName]
            }
        }
    }
    return $doomed
}

# New cells that feed a pin, through new cells only
proc eco_cone_of {pin is_new} {
    set cone {}
    set worklist [list [$pin getNet]]
    while {[llength $worklist]} {
        set net [lindex $worklist end]
        set worklist [lrange $worklist 0 end-1]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {![dict exists $is_new $name] || [dict exists $cone $name]} continue
        dict set cone $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend worklist [$iterm getNet]
            }
        }
    }
    return [dict keys $cone]
}

# eco_place_seeded returns where each new cell goes (a dict of name to x
# y in DBU). A new cell that feeds a moved sink pin is pulled towards the
# centroid of the released cells that fed that pin and that the sweep will
# remove, since the released flow placed that logic with timing in view.
# With several such sinks it takes the mean of their centroids. Then every
# cell goes to the weighted mean of its anchors and of its seed, kept inside
# the row area, over the given rounds. Anchors are the cells on its nets of
# at most 11 pins and the drivers of the database nets that it will join
# (those of at most 10 loads). A released register's input pin pulls with
# register_weight, the seed with seed_weight, everything else with 1.
proc eco_place_seeded {block new_cells is_new later rewired pins_before lost_loads rounds seed_weight register_weight} {
    set areas [eco_row_areas $block]
    set core [$block getCoreArea]

    # Released nets of the moved pins
    set wanted {}
    foreach iterm $rewired {
        dict set wanted "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    set old_net {}
    dict for {name pins} $pins_before {
        foreach pin $pins {
            if {[dict exists $wanted $pin]} {
                dict set old_net $pin $name
            }
        }
    }

    # Dead cells
    set keep {}
    foreach connection $later {
        lassign [lindex $connection 1] kind first second
        if {$kind ne "old"} continue
        set inst [$block findInst $first]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $second] getNet]
        if {$net ne "NULL"} {
            dict set keep [$net getName] 1
        }
    }
    set doomed [eco_doomed_cells $block [dict keys $lost_loads] $keep]

    # Centroid of each moved pin's dead fan-in, handed to the new cells
    # that feed the pin
    set seed_sum {}
    set seeded_pins 0
    foreach iterm $rewired {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $old_net $key]} continue
        set net [$block findNet [dict get $old_net $key]]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![dict exists $doomed [[$driver getInst] getName]]} continue
        set fanin [dict create [[$driver getInst] getName] [$driver getInst]]
        set worklist [list [$driver getInst]]
        while {[llength $worklist]} {
            set inst [lindex $worklist end]
            set worklist [lrange $worklist 0 end-1]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] isSpecial]} continue
                set feeder [net_driver [$input getNet]]
                if {$feeder eq "NULL"} continue
                set name [[$feeder getInst] getName]
                if {![dict exists $doomed $name] || [dict exists $fanin $name]} continue
                dict set fanin $name [$feeder getInst]
                lappend worklist [$feeder getInst]
            }
        }
        set sx 0.0
        set sy 0.0
        foreach inst [dict values $fanin] {
            lassign [inst_centre $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set sx [expr {$sx / [dict size $fanin]}]
        set sy [expr {$sy / [dict size $fanin]}]
        incr seeded_pins
        foreach name [eco_cone_of $iterm $is_new] {
            if {![dict exists $seed_sum $name]} {
                dict set seed_sum $name {0.0 0.0 0}
            }
            lassign [dict get $seed_sum $name] ax ay count
            dict set seed_sum $name [list [expr {$ax + $sx}] [expr {$ay + $sy}] [expr {$count + 1}]]
        }
    }
    set seeds {}
    dict for {name sum} $seed_sum {
        lassign $sum ax ay count
        dict set seeds $name [eco_project $areas [expr {$ax / $count}] [expr {$ay / $count}]]
    }

    # Anchors, each {weight x y} for a released cell or {weight name} for a
    # new one
    set anchors {}
    foreach inst $new_cells {
        dict set anchors [$inst getName] {}
    }
    foreach connection $later {
        lassign $connection iterm reference
        set inst [$iterm getInst]
        if {![dict exists $is_new [$inst getName]]} continue
        lassign $reference kind first second
        if {$kind eq "old"} {
            set net [[[find_inst $block $first] findITerm $second] getNet]
        } elseif {$kind eq "port"} {
            set net [port_net $block $first]
        } else {
            continue
        }
        if {[llength [net_loads $net]] > 10} continue
        dict lappend anchors [$inst getName] [list 1.0 {*}[inst_centre [[net_driver $net] getInst]]]
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[llength [$net getITerms]] > 11} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [is_diode $neighbour]} continue
                if {[dict exists $is_new [$neighbour getName]]} {
                    dict lappend anchors [$inst getName] [list 1.0 [$neighbour getName]]
                    continue
                }
                set weight 1.0
                if {[$other isInputSignal] && [string match sg13g2_sdf* [[$neighbour getMaster] getName]]} {
                    set weight $register_weight
                }
                dict lappend anchors [$inst getName] [list $weight {*}[inst_centre $neighbour]]
            }
        }
    }

    # Start at the seed, else at the mean of the released anchors
    set position {}
    set unseeded 0
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $seeds $name]} {
            dict set position $name [dict get $seeds $name]
            continue
        }
        incr unseeded
        set x 0.0
        set y 0.0
        set total 0.0
        foreach anchor [dict get $anchors $name] {
            if {[llength $anchor] == 3} {
                lassign $anchor weight ax ay
                set x [expr {$x + $weight * $ax}]
                set y [expr {$y + $weight * $ay}]
                set total [expr {$total + $weight}]
            }
        }
        if {$total > 0} {
            dict set position $name [eco_project $areas [expr {$x / $total}] [expr {$y / $total}]]
        } else {
            dict set position $name [eco_project $areas [expr {([$core xMin] + [$core xMax]) / 2}] \
                [expr {([$core yMin] + [$core yMax]) / 2}]]
        }
    }

    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $new_cells {
            set name [$inst getName]
            set x 0.0
            set y 0.0
            set total 0.0
            if {[dict exists $seeds $name]} {
                lassign [dict get $seeds $name] x y
                set x [expr {$seed_weight * $x}]
                set y [expr {$seed_weight * $y}]
                set total $seed_weight
            }
            foreach anchor [dict get $anchors $name] {
                if {[llength $anchor] == 3} {
                    lassign $anchor weight ax ay
                } else {
                    lassign $anchor weight other
                    lassign [dict get $position $other] ax ay
                }
                set x [expr {$x + $weight * $ax}]
                set y [expr {$y + $weight * $ay}]
                set total [expr {$total + $weight}]
            }
            if {$total > 0} {
                dict set position $name [eco_project $areas [expr {int($x / $total)}] [expr {int($y / $total)}]]
            }
        }
    }
    utl::info FLW 891 "eco_place.tcl: [dict size $doomed] dead cells ahead of the sweep, $seeded_pins of [llength $rewired] moved pins with a dead fan-in, [dict size $seeds] new cells seeded from it, $unseeded not"
    return $position
}
