source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
load_stage global_place
set_dont_use $dont_use_cells

# REPAIR
# The functional SDC holds scan_en and test_mode at 0, and repair leaves a
# constant net alone, so the scan enable of every flop would stay unbuffered.
# Both are set free for the repair and held again for the timing report.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage place

save_stage place
