source [file dirname [info script]]/setup.tcl
set stage_dir $build_dir/dve_lane
source $flow_dir/common/full_route.tcl
