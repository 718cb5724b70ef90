set level dve
source [file dirname [file dirname [file normalize [info script]]]]/common/platform.tcl

set sdc [file normalize $flow_dir/../constraints/dve_func.sdc]
set level_libs [list $build_dir/dve_lane/views/dve_lane_ss.lib]
set lane_lef $build_dir/dve_lane/views/dve_lane.lef

# A lane counts at the area of its own cells and SRAMs, from its placed report.
set lane_summary [open $build_dir/dve_lane/reports/place_summary.txt]
set lane_text [read $lane_summary]
close $lane_summary
if {![regexp {cell_area_um2 ([0-9.]+)} $lane_text -> lane_cell_area] ||
    ![regexp {macro_area_um2 ([0-9.]+)} $lane_text -> lane_ram_area]} {
  error "setup: no cell or SRAM area in the lane's placed report"
}
set used_area [dict create dve_lane [expr {$lane_cell_area + $lane_ram_area}]]
