source [file join [file dirname [info script]] lib.tcl]

# Cells count as in the specification's Vt rule: every logic cell, with taps,
# fill and decap left out.
proc vt_counts {block} {
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || [is_tap_cell $master]} {
      continue
    }
    incr all
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$all == 0} {
    error "[$block getName] holds no standard cells"
  }
  return [list $slvt $all]
}

set top [open_block [required_env TOP_DB]]
set lane [open_block [required_env LANE_DB]]
set limit 25.0

set lane_count 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "dve_lane"} {
    incr lane_count
  }
}
if {$lane_count == 0} {
  error "the top holds no dve_lane instance"
}

lassign [vt_counts $top] top_slvt top_all
lassign [vt_counts $lane] lane_slvt lane_all
set shares [dict create \
  dve [list $top_slvt $top_all] \
  dve_lane [list $lane_slvt $lane_all] \
  total [list [expr {$top_slvt + $lane_count * $lane_slvt}] [expr {$top_all + $lane_count * $lane_all}]]]

set failed 0
dict for {level counts} $shares {
  lassign $counts slvt all
  set percent [expr {100.0 * $slvt / $all}]
  puts [format "slvt_share %-8s %6d of %6d cells, %.1f%%" $level $slvt $all $percent]
  if {$percent > $limit} {
    puts [format "FAIL slvt_share: %s has %.1f%% SLVT cells, over %.0f%%" $level $percent $limit]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS slvt_share"
