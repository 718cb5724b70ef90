# Placed timing and size report, written to build/LEVEL/reports/STAGE_*.txt.
# A hardened block counts at the area of its own cells and SRAMs (used_area),
# so that utilization covers every level. Each of the worst paths is summarised by its start, end, logic depth and the
# largest single delay on it, so that a failing path can go back to the RTL.
proc report_stage {stage} {
  global build_dir level used_area
  set reports $build_dir/$level/reports
  file mkdir $reports

  # TIMING
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"

  puts $summary "\nworst paths: slack, start, end, cell stages, largest single delay"
  set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1]
  set by_slack {}
  foreach path_end $path_ends {
    lappend by_slack [list [get_property $path_end slack] $path_end]
  }
  foreach item [lrange [lsort -real -index 0 $by_slack] 0 9] {
    set path_end [lindex $item 1]
    set points [get_property $path_end points]
    set depth 0
    set largest 0
    set largest_pin ""
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set step [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
      if {$step > $largest} {
        set largest $step
        set largest_pin [get_full_name $pin]
      }
    }
    puts $summary [format "%8.1f %s -> %s stages %d largest %.1f at %s" \
      [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] \
      $depth $largest $largest_pin]
  }

  # Failing endpoints are counted by the unit that holds them (the first part
  # of the register's name), with the worst slack and deepest path in each.
  set units {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set unit [lindex [split $endpoint "./"] 0]
    set slack [get_property $path_end slack]
    set depth 0
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0 0]
    }
    lassign [dict get $units $unit] count worst deepest
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
  }
  puts $summary "\nfailing endpoints by unit: count, worst slack, most cell stages"
  foreach {unit values} [lsort -stride 2 -index {1 1} -real $units] {
    puts $summary [format "  %-28s %6d %8.1f %4d" $unit {*}$values]
  }

  # SIZE
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set gates 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $used_area [$master getName]]} {
      set area [dict get $used_area [$master getName]]
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name]} {
      continue
    }
    incr cells
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $summary ""
  puts $summary "cells $cells"
  puts $summary "flops $flops"
  puts $summary "clock_gates $gates"
  puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "macro_area_um2 [format %.1f $macro_area]"
  puts $summary "core_area_um2 [format %.1f $core_area]"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}
