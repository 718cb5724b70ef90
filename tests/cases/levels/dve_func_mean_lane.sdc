# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PORTS
# As the block's own SDC. Only the lanes take clk in this top, so the abstract
# session picks a lane's clock pin, which the flat view cannot count from.
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set_input_delay {*}$main_clock -max 400 [get_ports data_in]
set_input_delay {*}$main_clock -min 0 [get_ports data_in]
set_output_delay {*}$main_clock -max 400 [get_ports data_out]
set_output_delay {*}$main_clock -min 0 [get_ports data_out]
set_input_delay {*}$register_clock -max 2500 [get_ports reg_in]
set_input_delay {*}$register_clock -min 0 [get_ports reg_in]
set_output_delay {*}$register_clock -max 2500 [get_ports reg_out]
set_output_delay {*}$register_clock -min 0 [get_ports reg_out]
