source [file dirname [info script]]/setup.tcl
set level $backend_level
set stage_dir $build_dir/$level
source $flow_dir/common/full_route.tcl
