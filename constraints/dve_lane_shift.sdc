# CLOCKS
# Scan shift runs the clock at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan inputs of every flop and opens every clock
# gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The pending and history buffers have only a typical timing view, so they
# get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# In shift the lane keeps the same quarter of each path across its edge as in
# functional mode, here of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]

set lane_in [all_inputs -no_clocks]
set lane_out [all_outputs]
set_input_delay {*}$main_clock -max 7500 $lane_in
set_input_delay {*}$main_clock -min 0 $lane_in
set_output_delay {*}$main_clock -max 7500 $lane_out
set_output_delay {*}$main_clock -min 0 $lane_out
