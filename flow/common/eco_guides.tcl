# The guides that a database holds, written as a guide file for read_guides.
# Returns the number of nets written.
proc eco_write_guides {block file} {
    set stream [open $file w]
    set guided 0
    foreach net [$block getNets] {
        set guides [$net getGuides]
        if {![llength $guides]} continue
        puts $stream [$net getName]
        puts $stream "("
        foreach guide $guides {
            set box [$guide getBox]
            puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $stream ")"
        incr guided
    }
    close $stream
    return $guided
}
