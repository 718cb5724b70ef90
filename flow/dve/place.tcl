source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
load_stage global_place
set_dont_use $dont_use_cells

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage place

save_stage place
