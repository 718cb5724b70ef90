source [file dirname [info script]]/setup.tcl
load_stage pdn
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
set place_options {-timing_driven -density 0.70}
if {$routability_driven} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# SCAN CHAINS
# The chains are stitched in the database, so repair starts in a new session
# from the saved stage with a timing graph built afresh.
source $flow_dir/scan_stitch.tcl
check_constraints

save_stage global_place
