# The decoder loop of lane 0 on a synthesized partition netlist, at the slow
# corner with ideal clocks and no wires: the worst path from the bit window
# to the bit count and to the bit window. For comparing synthesis settings
# before placement; wires and the tree are not in it.
#   LOOP_NETLIST  the netlist (ORFS results/1_2_yosys.v)
#   LOOP_LIBS     the slow Liberty files of the cells and SRAMs
foreach name {LOOP_NETLIST LOOP_LIBS} {
    if {![info exists ::env($name)]} {
        puts stderr "synth_loop: $name is not set"
        exit 1
    }
}
foreach lib $::env(LOOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LOOP_NETLIST)
link_design tpg_partition
create_clock -period 7.5 -name clk [get_ports clk]

set bits [get_cells -hierarchical {g_lane[0].u_lane.u_decoder.bits[*]*}]
set count [get_cells -hierarchical {g_lane[0].u_lane.u_decoder.count[*]*}]
if {[llength $bits] != 82 || [llength $count] != 7} {
    puts stderr "synth_loop: found [llength $bits] window and [llength $count] count registers, not 82 and 7"
    exit 1
}
foreach {label to} [list count $count window $bits] {
    set path [lindex [find_timing_paths -from $bits -to $to -path_delay max] 0]
    if {$path eq ""} {
        puts stderr "synth_loop: no path from the window to the $label"
        exit 1
    }
    set cells 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    puts [format "loop to %-6s arrival %.3f ns  cells %d  endpoint %s" $label \
        [get_property [lindex [get_property $path points] end] arrival] $cells [get_full_name [get_property $path endpoint]]]
}
