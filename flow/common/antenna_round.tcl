# One more round of antenna repair on a finished database
#
# openroad -exit flow/common/antenna_round.tcl, with ANTENNA_ODB (the
# database, filled), ANTENNA_OUT, ANTENNA_THREADS and FILL_CELLS.
# The top's ECO routes the whole level again, and its one round of antenna
# repair after detailed routing left 8 nets over the ratio (up to 615
# against 200), long input-port nets on Metal3. A second round, in a
# session of its own as in ORFS's detailed-route step, cleared them. The
# fill is taken out for the repair and put back after.

set_thread_count $::env(ANTENNA_THREADS)
read_db $::env(ANTENNA_ODB)
remove_fillers
if {[check_antennas] && [repair_antennas]} {
    detailed_route -verbose 1
}
set left [check_antennas]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ANTENNA_OUT)
if {$left} {
    utl::error FLW 997 "antenna_round.tcl: $left antenna violations left"
}
