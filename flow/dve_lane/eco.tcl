source [file dirname [info script]]/setup.tcl
set stage_dir $build_dir/dve_lane
set block_views {}
set max_utilization 85
# As in the lane's global route.
set layer_adjustments {M2 0.25 M3-M5 0.15}
# Every net is routed again after the repair: routing only the changed nets
# stopped with DRT-1231 and then left 139 shorts (probe of the sixth pass).
set eco_reroute all
source $flow_dir/common/eco.tcl
