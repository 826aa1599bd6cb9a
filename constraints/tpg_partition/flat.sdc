# tpg_partition's own exceptions, for each partition of the flat design in the functional mode

# Code limits
# As in func.sdc: the code-limit registers hold while a lane decodes, so
# their paths into the decoder get two cycles.
foreach partition $::env(FLAT_PARTITIONS) {
    set code_limits [get_cells $partition/u_config.g_code*limit_word*]
    set decoders [get_cells $partition/g_lane*u_decoder*]
    set_multicycle_path -setup 2 -from $code_limits -to $decoders
    set_multicycle_path -hold 1 -from $code_limits -to $decoders
}
