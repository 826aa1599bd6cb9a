# tpg_partition, functional mode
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

# Mode
# Functional operation never shifts.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and scan outputs work normally outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Port budgets
# Every port is registered on both sides of the boundary, so each side gets
# 3.0 ns of the cycle.
set outside [at_mean_arrival clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "rst_n"} {
        lappend data_inputs $port
    }
}
set_input_delay {*}$outside -max 3.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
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
