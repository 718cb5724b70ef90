source [file dirname [info script]]/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/common/report.tcl
set level $backend_level
set lane_views $build_dir/dve_lane/handoff
set block_views [dict create SS $lane_views/dve_lane_ss.lib FF $lane_views/dve_lane_ff.lib]
load_backend_stage $build_dir/$place_level/place.odb
set_dont_use $dont_use_cells

# CLOCK TREE
# The table SRAMs are taken off the clock and later hung on the register
# tree. The lanes stay on it as sinks whose own insertion delay, from their
# timing views, the tree builder subtracts, so that their clock pins are
# reached early. The branches behind the three clock gates are balanced by
# level against the free registers.
set detached [detach_ram_clocks]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# FAR SINKS
# The tree builder leaves a few registers far from the leaf buffer that it
# gives them: in the second pass u_fpt.g_way[1].u_way.fp_l2[162]_reg stood
# 92 um from its leaf, whose net then drew 155.5 ps of clock slew at TT
# (limit 60), and four fp_wdata registers 46 to 58 um from theirs, while a
# leaf of the same gated tree at the same depth stood within 6 um of each.
# Buffering them after routing added a stage and clocked them up to 96 ps
# late (runs record of the top's far clock sinks). Here each register more
# than far_sink_um from its leaf moves to the nearest leaf of the same tree
# and depth, so that its clock keeps the same number of stages.
set far_sink_um 25.0
proc clock_root_and_depth {net} {
  set depth 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
}
proc rehang_far_sinks {far_um} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves [list $inst $net {*}[clock_root_and_depth $net]]
        break
      }
    }
  }
  set far_dbu [ord::microns_to_dbu $far_um]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst net root depth
    lassign [$inst getLocation] leaf_x leaf_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $far_dbu} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_inst other_net other_root other_depth
        if {$other_root ne $root || $other_depth != $depth || $other_inst eq $inst} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
          set best_inst $other_inst
        }
      }
      set sink [[$iterm getInst] getName]
      if {$best eq "" || $best_distance > $distance / 2} {
        puts [format "cts: %s stays %.1f um from %s, no nearer leaf of its tree" \
          $sink [ord::dbu_to_microns $distance] [$inst getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um), depth %d of %s" \
        $sink [$inst getName] [ord::dbu_to_microns $distance] [$best_inst getName] \
        [ord::dbu_to_microns $best_distance] $depth $root]
      incr moved
    }
  }
  puts "cts: $moved far clock sinks moved to a nearer leaf"
}
if {[catch {rehang_far_sinks $far_sink_um} message]} {
  puts $::errorInfo
  error "cts: moving far clock sinks failed: $message"
}

# SRAM CLOCK BUFFERS
# The table SRAMs' clock pins lie up to 50 um from the nearest leaf buffer,
# and hung straight on its net they drew 87 ps of clock slew at TT. Each gets
# a buffer of its own beside its clock pin. Fed from the net that feeds the
# nearest leaf buffer, they were clocked about 50 ps after the registers that
# write them at SS, and their data inputs missed hold at FF by up to 90 ps
# (the SRAM asks 50 ps), while those inputs kept 228 ps of setup and the read
# paths 557 ps. The long wires to them also loaded that net, whose 70
# registers (u_cdc_snap) then came 30 ps after the rest at FF. Fed straight
# from a net higher up, the SRAMs came earlier, but the wires slowed whole
# subtrees (hold misses below -20 ps at FF rose from 438 to 880).
#
# So each SRAM buffer is fed by a feed buffer of its own, beside a tree
# buffer ram_feed_levels levels above the leaves: that net takes one pin
# more, and the SRAM is clocked by two stages where its registers have
# ram_feed_levels and their leaf. The tree buffer is the nearest of that
# level to the SRAM, not the ancestor of its nearest leaf: an ancestor stood
# 151 um from one SRAM, and that wire alone gave 190 ps at FF once globally
# routed.
set ram_feed_levels 3
set block [ord::get_db_block]
set ram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feed_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Tree buffers ram_feed_levels levels above a leaf buffer of the free tree,
# by the clock net that the SRAMs were taken from.
set feed_sources {}
foreach item $detached {
  set clock_net [lindex $item 1]
  if {[dict exists $feed_sources [$clock_net getName]]} {
    continue
  }
  set sources {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![leaf_of $net $clock_net]} {
      continue
    }
    set source $inst
    for {set up 0} {$up < $ram_feed_levels} {incr up} {
      set driver [[[$source findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source ""
        break
      }
      set source [$driver getInst]
    }
    if {$source ne ""} {
      dict set sources [$source getName] $source
    }
  }
  if {![dict size $sources]} {
    error "cts: no tree buffer $ram_feed_levels levels above a leaf of [$clock_net getName]"
  }
  dict set feed_sources [$clock_net getName] [dict values $sources]
}

set ram_count 0
foreach item $detached {
  lassign $item pin clock_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set ram [$pin getInst]
  set best ""
  set best_distance 1e12
  foreach inst [dict get $feed_sources [$clock_net getName]] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }

  set box [$ram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]
  }
  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$ram_count]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set ram_net [odb::dbNet_create $block clknet_ram_$ram_count]
  $ram_net setSigType CLOCK

  lassign [$best getLocation] feed_x feed_y
  set feeder [odb::dbInst_create $block $feed_buffer clkbuf_ramfeed_$ram_count]
  $feeder setLocation $feed_x $feed_y
  $feeder setPlacementStatus PLACED
  set feeder_net [odb::dbNet_create $block clknet_ramfeed_$ram_count]
  $feeder_net setSigType CLOCK
  [$feeder findITerm A] connect [[$best findITerm Y] getNet]
  [$feeder findITerm Y] connect $feeder_net
  [$buffer findITerm A] connect $feeder_net
  [$buffer findITerm Y] connect $ram_net
  $pin connect $ram_net
  puts [format "cts: %s on clkbuf_ram_%d beside its pin, fed by clkbuf_ramfeed_%d beside %s, %.1f um away" \
    [$ram getName] $ram_count $ram_count [$best getName] [ord::dbu_to_microns $best_distance]]
  incr ram_count
}
global_connect

# LEGAL PLACEMENT
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints

# REPAIR
# The first routed pass lost about 20 ps of setup and up to 60 ps of slew to
# extraction, and missed hold at FF by 6 ps, so each is repaired with more in
# hand than sign-off asks. Hold keeps 10 ps: about 6,200 scan shift paths
# (QN to the next flop's SI) read 10 to 20 ps of hold slack at FF after the
# tree, and a 20 ps margin gave each its own buffer until repair stopped at
# its buffer limit (RSZ-0060). The post-route repair judges hold again on
# extracted wires.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -max_utilization $max_utilization
repair_timing -hold -hold_margin 10 -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# The latency with the lanes' own insertion delay is the one that the
# targets count.
estimate_parasitics -placement
report_stage cts
set clock_report $build_dir/$level/reports/cts_clock.txt
report_clock_latency -include_internal_latency > $clock_report
report_clock_skew -include_internal_latency >> $clock_report

save_stage cts
