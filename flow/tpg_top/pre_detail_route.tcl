# Top: repair on global-route parasitics, then global route again in full
#
# PRE_DETAIL_ROUTE_TCL of the top. ORFS's own repair after global route
# reroutes the changed nets incrementally, and that reroute had not ended
# after 20 minutes on the top (SKIP_INCREMENTAL_REPAIR = 1), while a full
# global route of the top takes under half a minute. Without any repair
# after global route, the routed top missed setup by 0.41 ns at the
# sign-off's slow corner, on register-file paths whose routed loads the
# placement estimate had put far lower, and the FIFO SRAMs' BIST inputs were
# over their 0.595 ns slew limit. So this session, which starts fresh from
# the global route's database, routes globally again with the level's
# settings, repairs on those parasitics, legalises, and routes globally once
# more in full. The global-route session itself refused repair_design after
# its antenna repair (EST-0104). The detailed router then takes the new
# guides.
# ORFS sources this hook inside a procedure: shared names carry '::'.

source $::env(FASTROUTE_TCL)
source $::env(COMMON_FLOW)/layer_adjustments.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The first route only gives repair its parasitics, so it accepts what
# overflow its congestion iterations leave (on cb6's top 11 tracks with 50
# iterations, 2 with 100, where the flow's own route had converged). The
# second one must converge, since detailed routing takes its guides only
# from a route without overflow.
utl::info FLW 950 "pre_detail_route.tcl: global route, then repair on its parasitics"
global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
utl::info FLW 951 [format "pre_detail_route.tcl: before repair, setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ne ""} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement
}
global_connect
estimate_parasitics -global_routing
utl::info FLW 952 [format "pre_detail_route.tcl: after the reroute, setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
