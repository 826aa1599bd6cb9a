# Top: route the clock trunk, branches and balance chain again after the ECO
#
# openroad -exit flow/tpg_top/clock_reroute.tcl, with CLOCK_ODB (the ECO's
# database, filled), CLOCK_OUT, CLOCK_THREADS, FILL_CELLS and the top's
# global-route settings (FASTROUTE_TCL, COMMON_FLOW and the variables that
# they read).
# The ECO's detailed router, which routes the whole top again, also moves
# the wires of the clock nets that it was told to keep, and left 8 of the
# trunk and branch nets in pieces (the sign-off's parasitics check found
# them). Each net of the trunk (clk_trunk_*), the partition branches
# (clk_branch_*) and the tap's balance chain (clk_top_delay_*) is built
# anew under its own name with its non-default rule, so that the
# incremental global route routes it, on the clock layers, and the router
# routes it in detail. The incremental global route starts from the guides
# that the database holds.

set_thread_count $::env(CLOCK_THREADS)
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

set guide_file [file rootname $::env(CLOCK_OUT)].guide
set stream [open $guide_file w]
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
}
close $stream
read_guides $guide_file
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(COMMON_FLOW)/layer_adjustments.tcl

global_route -start_incremental
set names {}
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|branch|top_delay)_} [$net getName]]} {
        lappend names [$net getName]
    }
}
if {![llength $names]} {
    utl::error FLW 940 "clock_reroute.tcl: no trunk, branch or balance-chain net"
}
utl::info FLW 941 "clock_reroute.tcl: [llength $names] clock nets to route again"
foreach name $names {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set iterms [$net getITerms]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set fresh [odb::dbNet_create $block ${name}_reroute]
    $fresh setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
}
global_route -end_incremental -verbose
detailed_route -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(CLOCK_OUT)
