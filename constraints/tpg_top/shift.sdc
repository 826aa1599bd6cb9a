# tpg_top, scan shift mode
source /opt/signoff/sdc.tcl

# Core clock, driven by the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, driven by the tester and asynchronous to clk
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.225 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Test mode passes the reset pins through the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high so that shifting never clears a chain.
set_case_analysis 1 [get_ports rst_n]
# Likewise presetn, for the pclk chain.
set_case_analysis 1 [get_ports presetn]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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
# Chains 0 to 18 shift on clk and chain 19 on pclk. test_mode is static and
# shares the budget of the scan ports. scan_en gets no case analysis. The
# tester lowers it after the last shift edge and raises it after the capture
# edge, so its paths to every scan flop and to the partitions' scan_en pins
# are timed with the scan ports' budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_side -max 10.0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_side -min 0.0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_side -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb_side -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_side -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[19]}]
# scan_en also reaches the pclk chain, whose flops it must reach within a
# pclk tester period, so it gets the same budget against pclk.
set_input_delay {*}$apb_side -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_side -min 0.0 -add_delay [get_ports scan_en]
# The tester moves scan_en once a tester cycle, within the budget after the
# edges of both clocks, and each clock's flops are timed above against their
# own edge. Seen against the other clock, scan_en crosses between the clocks,
# and that crossing is bounded at one tester period rather than at the core
# period of the functional crossings below. Hold is cut there as for them.
# The pclk chain comes with scan insertion. Before it no pclk flop reads
# scan_en, so the bound towards pclk is set only where a pclk flop is a scan
# flop, and would otherwise match no path.
set pclk_scan_flops 0
foreach cell [all_registers -clock pclk -cells] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        incr pclk_scan_flops
    }
}
if {$pclk_scan_flops} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
}
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# APB crossing
# No chain crosses between the clocks, but the functional crossings are still
# in the netlist while shifting. They keep their bound of one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held words settle long before the synchronized request samples them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The held words settle long before the synchronized acknowledge samples them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
