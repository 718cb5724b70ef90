set level dve_lane
source [file dirname [file dirname [file normalize [info script]]]]/common/platform.tcl

set sdc [file normalize $flow_dir/../constraints/dve_lane_func.sdc]
set level_libs {}
set used_area {}
