# SCAN ORDER AFTER THE TREE
# Sourced by a tree stage once its leaves are final. Each of the level's own
# chains keeps its flops and its ports. Its flops are grouped by the leaf
# buffer that clocks them, the groups are taken in the order of their mean
# place in the placement order, and each group in that order, so that most
# shift paths start and end under one leaf, where the tree adds no skew.
# A chain still never ends on the first stage of a crossing.
set block [ord::get_db_block]

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The next scan input along a chain from a net, through buffers that repair
# put on it. Returns the SI pin or the input of the scan-out buffer.
proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          if {[llength [$output getBTerms]] && [string match {scan_out*} [[lindex [$output getBTerms] 0] getName]]} {
            return $iterm
          }
          lappend pending $output
        }
      }
    }
  }
  return ""
}

proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# The first stage of a crossing: a flop or an SRAM of another clock lies in
# the data cone of its D pin. This is the rule of the scan flush check
# (tests/scan/chains.py, capture_sources): a reset synchronizer's first
# stage takes D from a flop of another clock directly, and a held word's
# capture register (snapshot, say) through its enable's mux.
proc clock_pin_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *DF* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match fakeram* $master] || [[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return ""
}

proc first_stage {inst} {
  set own [clock_root [[$inst findITerm CLK] getNet]]
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 4000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set clock_pin [clock_pin_of $source]
    if {$clock_pin ne ""} {
      if {[clock_root [$clock_pin getNet]] ne $own} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

proc leaf_of_flop {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Hops between leaves along a chain, and hops in all.
proc leaf_hops {flops} {
  set hops 0
  set previous ""
  foreach inst $flops {
    set leaf [leaf_of_flop $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

set reorder_report [open $build_dir/$level/reports/scan_reorder.txt w]
set chains 0
set hops_before 0
set hops_after 0
set flops_total 0
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
  lassign $bterm port_name port
  if {![string match {scan_in\[*\]} $port_name]} {
    continue
  }
  set head_net [$port getNet]
  set first [next_in_chain $head_net]
  if {$first eq "" || [[$first getMTerm] getName] ne "SI"} {
    continue
  }
  set head_net [$first getNet]

  # The chain as stitched.
  set flops {}
  set iterm $first
  while {[[$iterm getMTerm] getName] eq "SI"} {
    set inst [$iterm getInst]
    lappend flops $inst
    set iterm [next_in_chain [[$inst findITerm QN] getNet]]
    if {$iterm eq ""} {
      error "scan_reorder: the chain from $port_name ends at [$inst getName] without a scan output"
    }
    if {[llength $flops] > 5000} {
      error "scan_reorder: the chain from $port_name does not end"
    }
  }
  set tail $iterm

  # Groups by leaf, in the order of their mean place.
  set places [dict create]
  set index 0
  foreach inst $flops {
    dict lappend places [leaf_of_flop $inst] $index
    incr index
  }
  set keyed {}
  dict for {leaf indices} $places {
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $indices]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach index [lindex $item 1] {
      lappend ordered [lindex $flops $index]
    }
  }
  set end [expr {[llength $ordered] - 1}]
  for {set k $end} {$k >= 0 && [first_stage [lindex $ordered $k]]} {incr k -1} {}
  if {$k < 0} {
    error "scan_reorder: the chain from $port_name holds only synchronizer first stages"
  }
  if {$k != $end} {
    set keep [lindex $ordered $k]
    set ordered [lreplace $ordered $k $k]
    lappend ordered $keep
  }

  # Restitch. Buffers that fed only a scan input are left without loads and
  # are removed.
  set before [leaf_hops $flops]
  set after [leaf_hops $ordered]
  set orphans {}
  set net $head_net
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    lappend orphans $old
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set old [$tail getNet]
  $tail disconnect
  lappend orphans $old
  $tail connect $net
  while {[llength $orphans]} {
    set old [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {$old eq "NULL" || [llength [load_pins $old]] || [llength [$old getBTerms]]} {
      continue
    }
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      lappend orphans $input
    }
    odb::dbNet_destroy $old
  }

  puts $reorder_report "$port_name flops [llength $ordered] leaf hops $before -> $after"
  incr chains
  incr hops_before $before
  incr hops_after $after
  incr flops_total [llength $ordered]
}
close $reorder_report
if {$chains == 0} {
  error "scan_reorder: no chain found from the scan_in ports"
}
puts "scan_reorder: $chains chains, $flops_total flops, leaf hops $hops_before -> $hops_after"
