# tpg_top, implementation of the ECO rounds: functional clocks with the test controls free
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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

# Compressed input streams
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 3.0 [get_ports {s*_axis_tdata s*_axis_tvalid s*_axis_tlast}]
set_input_delay {*}$core_side -min 0.0 [get_ports {s*_axis_tdata s*_axis_tvalid s*_axis_tlast}]
set_output_delay {*}$core_side -max 3.0 [get_ports s*_axis_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports s*_axis_tready]

# Primitive stream
set_input_delay {*}$core_side -max 3.4 [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max 3.4 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_side -min 0.0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]

# APB
set apb_side [at_mean_arrival pclk]
set_input_delay {*}$apb_side -max 10.0 [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set_output_delay {*}$apb_side -max 10.0 [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {apb_prdata apb_pready apb_pslverr}]

# Test ports
# scan_en and test_mode get no case analysis here, so that repair sees the
# chain paths and the reset bypass. Chains 0 to 18 shift on clk and chain 19
# on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
# scan_en is 0 throughout functional operation and changes only in test,
# after the last shift edge and after the capture edge of the 40 ns tester
# clock. test_mode is 0 in functional operation and is set by the tester
# before the first shift. Both get the scan ports' shift budget, as
# shift.sdc gives it.
set_input_delay {*}$core_side -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en test_mode}]
# Their paths are bounded at the tester period in place of the core period.
# Timed at 7.5 ns they would draw repair onto paths that the sign-off times
# only in shift mode, at 40 ns, or never, as test_mode's.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks {clk pclk}]
set_input_delay {*}$core_side -max 3.0 [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 3.0 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb_side -max 3.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_side -max 3.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[19]}]
# test_mode gates the pclk chain's output. Both sign-off modes hold
# test_mode by case analysis, so this path is never timed there. Here it
# would cross from clk's input budget into pclk's output budget under the
# crossing bound below, and it read -0.92 ns on the first repaired global
# route of the top, where repair spent its effort on it and on nothing else.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[19]}]

# Asynchronous resets
# rst_n and presetn are asserted at any time and released through reset_sync,
# so their paths are bounded at one core period without a hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The bridge and the register file exchange a tagged request and acknowledge
# through two-flop synchronizers, with address, data and tag held stable while
# the request is high and read data held while the acknowledge is high. Every
# path between the clocks is bounded at one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held words settle long before the synchronized request samples them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The held words settle long before the synchronized acknowledge samples them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
