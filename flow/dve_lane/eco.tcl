source [file dirname [info script]]/setup.tcl
set stage_dir $build_dir/dve_lane
set block_views {}
set max_utilization 85
# As in the lane's global route.
set layer_adjustments {M2 0.25 M3-M5 0.15}
# The lane routes every net again after its repair, as in the run that
# signed it off; only the top routes just the changed nets, to save an hour
# of detailed routing for each outline.
set eco_reroute all
source $flow_dir/common/eco.tcl
