# tpg_partition, implementation: functional clock with the test controls free
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Signal ports only, because a second read of a load on every port crashes
# OpenROAD once its timing graph exists.
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Port budgets
set outside [at_mean_arrival clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
        lappend data_inputs $port
    }
}
set_input_delay {*}$outside -max 3.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
# scan_en and test_mode get no case analysis here, so that placement and
# repair see the chain paths and the reset bypass. They change only between
# shift and capture at the 40 ns tester clock, so they get no external delay
# at the functional period. shift.sdc holds them to the real budget.
set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max 3.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Asynchronous reset
# rst_n is asserted at any time and released through the partition's own
# reset_sync, so its paths are bounded at one core period without a hold
# check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports rst_n]

# Code limits
# The code-limit registers hold their value while a lane decodes, because
# a configuration write is refused unless the partition is idle, and a lane
# that is busy is not idle. A decode therefore never reads a limit that
# changed in the cycle before, so their paths into the decoder get two
# cycles. The bench asserts that the limits are stable whenever a lane is
# busy.
set code_limits [get_cells u_config.g_code*limit_word*]
set decoders [get_cells g_lane*u_decoder*]
set_multicycle_path -setup 2 -from $code_limits -to $decoders
set_multicycle_path -hold 1 -from $code_limits -to $decoders
