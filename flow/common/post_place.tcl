# Setup repair on the placed design, then legal placement and supplies
# Hold is left for after the clock tree, when the real skews are known.
# PLACE_REPAIR = 0 skips the repair, for CI, which judges constraints and
# structure rather than slack.
# ORFS's detailed placement reads the platform's RC again; the level's own
# layer parasitics, where it has them, take their place for the repair.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
}
# Ties close together are shared (tie_share.tcl) where the level asks for it
if {[info exists ::env(TIE_SHARE)] && $::env(TIE_SHARE)} {
    source [file dirname [info script]]/tie_share.tcl
    tie_share::run
    # The removed ties leave the estimated parasitics stale (EST-0104 in the
    # repair that follows).
    estimate_parasitics -placement
}
if {$::env(PLACE_REPAIR)} {
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing_helper -setup

    # repair_timing strings rebuffer cells into chains of 20 and more, 2 ns
    # of delay on a decoder path that it then leaves failing. We remove them
    # and repair again without the buffering move.
    set chains [get_cells -hierarchical *rebuffer*]
    if {[llength $chains]} {
        remove_buffers {*}$chains
        repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
    }

    detailed_placement
    optimize_mirroring
    check_placement
}

# Port buffers, repair buffers and the scan output gates come after pdngen's
# global_connect, and would otherwise reach routing with floating supplies.
global_connect
