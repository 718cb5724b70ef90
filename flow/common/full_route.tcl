# ROUTING EVERY NET AGAIN, IN A SESSION OF ITS OWN
# The second session of a repair stage (eco, patch, patch2 or patch3, named by
# FULL_ROUTE_STAGE) whose route of its changed nets stopped with DRT-1231 or
# ended with violations (route_changed.tcl says why this is a session of its
# own). It reads the database that the first session wrote before its
# detailed route, takes the wires off every signal net, keeping each net's
# guides, and routes them all, as the route stage does. The level's script
# sets stage_dir, signal_layers and clock_layers and sources this file.
source $flow_dir/common/backend.tcl
source $flow_dir/common/route_changed.tcl
set ::clock_tree_built 1
set stage $::env(FULL_ROUTE_STAGE)
if {$stage ni {eco patch patch2 patch3}} {
  error "full_route: FULL_ROUTE_STAGE is $stage, not eco, patch, patch2 or patch3"
}
set reports $stage_dir/reports
set input $stage_dir/${stage}_full_route_input.odb
if {![file exists $input]} {
  error "full_route: no $input"
}
read_db $input
set_routing_layers -signal $signal_layers -clock $clock_layers
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "full_route: $rerouted routed signal nets lose their wires; every signal net is routed again"
set violations [route_changed_nets $stage_dir $stage 0]
puts "full_route: the detailed route of every net ended with $violations violations"
check_antennas -report_file $reports/${stage}_antennas.txt
write_db $stage_dir/$stage.odb
file delete $input
