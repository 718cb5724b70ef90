# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan muxes on their functional inputs and the
# reset synchronizers on their own outputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table SRAMs have only a typical timing view, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# PORT BUDGETS
# Each delay counts from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# West edge, notices
set notice_in [get_ports {s_ntc_valid s_ntc_tag* s_ntc_fp* s_ntc_hit s_ntc_lz4 s_ntc_ref* s_ntc_len*}]
set_input_delay {*}$main_clock -max 450 $notice_in
set_input_delay {*}$main_clock -min 0 $notice_in
set_output_delay {*}$main_clock -max 450 [get_ports s_ntc_ready]
set_output_delay {*}$main_clock -min 0 [get_ports s_ntc_ready]

# West edge, chunks
set chunk_in [get_ports {s_chk_tvalid s_chk_tdata* s_chk_tlast s_chk_tid*}]
set_input_delay {*}$main_clock -max 400 $chunk_in
set_input_delay {*}$main_clock -min 0 $chunk_in
set_output_delay {*}$main_clock -max 400 [get_ports s_chk_tready]
set_output_delay {*}$main_clock -min 0 [get_ports s_chk_tready]

# West edge, stored copies
set copy_in [get_ports {s_cpy_tvalid s_cpy_tdata* s_cpy_tkeep* s_cpy_tlast s_cpy_tid* s_cpy_tuser*}]
set_input_delay {*}$main_clock -max 400 $copy_in
set_input_delay {*}$main_clock -min 0 $copy_in
set_output_delay {*}$main_clock -max 400 [get_ports s_cpy_tready]
set_output_delay {*}$main_clock -min 0 [get_ports s_cpy_tready]

# East edge, output stream
set output_out [get_ports {m_out_tvalid m_out_tdata* m_out_tlast m_out_tid* m_out_tuser*}]
set_output_delay {*}$main_clock -max 400 $output_out
set_output_delay {*}$main_clock -min 0 $output_out
set_input_delay {*}$main_clock -max 400 [get_ports m_out_tready]
set_input_delay {*}$main_clock -min 0 [get_ports m_out_tready]

# East edge, verdict records
set verdict_out [get_ports {m_vrd_valid m_vrd_tag* m_vrd_kind* m_vrd_entry* m_vrd_ref*}]
set_output_delay {*}$main_clock -max 400 $verdict_out
set_output_delay {*}$main_clock -min 0 $verdict_out
set_input_delay {*}$main_clock -max 400 [get_ports m_vrd_ready]
set_input_delay {*}$main_clock -min 0 [get_ports m_vrd_ready]

# East edge, commit acknowledge
set ack_in [get_ports {s_ack_valid s_ack_tag* s_ack_entry* s_ack_ref*}]
set_input_delay {*}$main_clock -max 500 $ack_in
set_input_delay {*}$main_clock -min 0 $ack_in
set_output_delay {*}$main_clock -max 500 [get_ports s_ack_ready]
set_output_delay {*}$main_clock -min 0 [get_ports s_ack_ready]

# North edge, register port
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 2500 $register_in
set_input_delay {*}$register_clock -min 0 $register_in
set_output_delay {*}$register_clock -max 2500 $register_out
set_output_delay {*}$register_clock -min 0 $register_out

# North edge, scan
# The scan ports carry nothing while scan_en is low. They get half a main
# clock period so that no endpoint is left unconstrained in this mode. The
# flow stitches the register domain's flops into chain 11, whose ports are
# timed on reg_clk.
set main_scan_in {}
set main_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_name $port]
  if {$name in {scan_in[11] scan_out[11]}} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend main_scan_in $port
  } else {
    lappend main_scan_out $port
  }
}
set_input_delay {*}$main_clock -max 500 $main_scan_in
set_input_delay {*}$main_clock -min 0 $main_scan_in
set_output_delay {*}$main_clock -max 500 $main_scan_out
set_output_delay {*}$main_clock -min 0 $main_scan_out
set_input_delay {*}$register_clock -max 500 [get_ports {scan_in[11]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_clock -max 500 [get_ports {scan_out[11]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[11]}]

# RESETS
# Both resets are asynchronous at the pins. Each is bounded to one period of
# its own clock from the pin to its synchronizer. Counted from its arrival
# there, assertion takes effect on the second or third edge and release on
# the fourth or fifth. The hold and removal checks are dropped because the
# synchronizer releases the reset on its own edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every register path between them ends on
# a synchronizer or on a word held stable through a handshake, so each is
# bounded to one main clock period, which keeps the bits of a snapshot word
# within one cycle of each other, and has no hold check. The bounds name
# registers rather than clocks so that they leave the scan ports, which are
# timed against clk, to their port budgets.
set main_registers [all_registers -clock clk]
set register_registers [all_registers -clock reg_clk]
set_max_delay 1000 -ignore_clock_latency -from $register_registers -to $main_registers
set_false_path -hold -from $register_registers -to $main_registers
set_max_delay 1000 -ignore_clock_latency -from $main_registers -to $register_registers
set_false_path -hold -from $main_registers -to $register_registers
