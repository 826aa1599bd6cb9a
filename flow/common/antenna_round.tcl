# One more round of antenna repair on a finished database
#
# openroad -exit flow/common/antenna_round.tcl, with ANTENNA_ODB (the
# database, filled), ANTENNA_OUT, ANTENNA_THREADS and FILL_CELLS.
# eco.tcl now runs up to three rounds itself, so this finds nothing to do
# after it and fails if anything is left. On the top's first ECO, whose one
# round left 8 nets over the ratio (up to 615 against 200), this cleared
# them; on a database whose clock trunk the ECO had kept, its router could
# not rebuild the trunk's connectivity (DRT-0206). The fill is taken out for
# the repair and put back after.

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
