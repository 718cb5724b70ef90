source [file join [file dirname [info script]] lib.tcl]

set top [open_block [required_env TOP_DB]]
set lane [open_block [required_env LANE_DB]]
set target [required_env TARGET_PCT]
set tolerance 3.0

set figures [utilization $top $lane]
puts [format "utilization %.1f%% of a %.1f x %.1f um core (target %.0f%%)" \
  [dict get $figures percent] [dict get $figures core_width] [dict get $figures core_height] $target]
puts [format "  top cells %.0f um2, top SRAMs %.0f um2, %d lanes of %.0f um2 cells and %.0f um2 SRAMs" \
  [dict get $figures top_cells] [dict get $figures top_rams] [dict get $figures lane_count] \
  [dict get $figures lane_cells] [dict get $figures lane_rams]]

if {abs([dict get $figures percent] - $target) > $tolerance} {
  puts [format "FAIL utilization: %.1f%% is more than %.0f points from %.0f%%" [dict get $figures percent] $tolerance $target]
  exit 1
}
puts "PASS utilization"
