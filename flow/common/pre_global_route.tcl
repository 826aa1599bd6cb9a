# Global routing settings of the level
source [file dirname [info script]]/layer_adjustments.tcl

# Antenna diodes at the hardened block's edge
# The block's abstract carries no antenna areas, so neither level's checker
# sees the gates that a net across the edge reaches.
source $::env(BLOCK_DIODES_TCL)

