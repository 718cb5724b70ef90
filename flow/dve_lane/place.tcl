source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
load_stage global_place
set_dont_use $dont_use_cells

# REPAIR
# The functional SDC holds scan_en at 0, and repair leaves a constant net
# alone, so the scan enable of every flop would stay unbuffered. It is set
# free for the repair and held again for the timing report.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage place

save_stage place
