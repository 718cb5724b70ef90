source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
load_stage pdn
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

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
