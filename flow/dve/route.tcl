source [file dirname [info script]]/setup.tcl
source $flow_dir/common/backend.tcl
set level $backend_level
set lane_views $build_dir/dve_lane/handoff
set block_views [dict create SS $lane_views/dve_lane_ss.lib FF $lane_views/dve_lane_ff.lib]
set ::clock_tree_built 1
load_backend_stage $build_dir/$level/grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DECAP AND FILL
# Every free site is filled before detailed routing, so that the router sees
# the decaps' supply pins and no later cell can break spacing to its wires.
# Each threshold voltage gets its own fill, to keep the implants continuous.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
set reports $build_dir/$level/reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.txt

save_stage route
