# tpg_partition, scan shift mode
source /opt/signoff/sdc.tcl

# Core clock, driven by the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Test mode passes the reset pin through each reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the reset high so that shifting never clears a chain.
set_case_analysis 1 [get_ports rst_n]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Port budgets
# The same 3.0 ns on each side of the boundary as in functional mode.
# scan_en is one of the data inputs here and gets no case analysis. The
# tester lowers it after the last shift edge and raises it again after the
# capture edge, so its tree to every scan flop and clock gate must settle
# within one tester period and hold past the edge, as any other input.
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
