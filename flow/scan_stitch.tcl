# SCAN CHAIN STITCHING
# Run after global placement. The level's own chains are the scan_in ports
# that drive nothing and the scan_out ports that the RTL ties low. Chains stay
# within one clock domain. SDFH has only QN, so every stage inverts the
# shifted data.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock or data net is traced back through buffers, inverters and clock
# gates to the port or register that drives it.
proc trace_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return ""
      }
      return [[lindex $bterms 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# OWN CHAIN PORTS
set chain_ins {}
set chain_outs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name] && [llength [$net getITerms]] == 0} {
    lappend chain_ins $name
  }
  if {[string match {scan_out\[*\]} $name]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [[$driver getInst] getMaster]
    if {[string match BUF* [$source getName]]} {
      set tie [driver_of [[[$driver getInst] findITerm A] getNet]]
      if {$tie ne "NULL" && [string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        lappend chain_outs $name
      }
    }
  }
}
set chain_ins [lsort -dictionary $chain_ins]
set chain_outs [lsort -dictionary $chain_outs]
if {[llength $chain_ins] == 0 || [llength $chain_ins] != [llength $chain_outs]} {
  error "scan_stitch: unmatched chain ports: in {$chain_ins} out {$chain_outs}"
}

# FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [trace_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}
foreach inst [$block getInsts] {
  dict set domain_of [$inst getName] ""
}
dict for {clock insts} $domains {
  foreach inst $insts {
    dict set domain_of [$inst getName] $clock
  }
}

# CHAINS PER DOMAIN
# Every domain gets one chain, and the others go to the largest domain per
# chain until all are given out.
set chain_count [llength $chain_ins]
if {$chain_count < [dict size $domains]} {
  error "scan_stitch: $chain_count chains for [dict size $domains] clock domains"
}
set shares {}
dict for {clock insts} $domains {
  dict set shares $clock 1
}
for {set i [dict size $domains]} {$i < $chain_count} {incr i} {
  set largest ""
  set largest_length 0
  dict for {clock insts} $domains {
    set length [expr {double([llength $insts]) / [dict get $shares $clock]}]
    if {$length > $largest_length} {
      set largest $clock
      set largest_length $length
    }
  }
  dict incr shares $largest
}

# ORDER BY LOCATION
# The scan ports are on the north edge and are timed in functional mode too,
# so both ends of every chain stay near it. A domain's flops are cut into one
# vertical strip per chain. Each chain runs down the west half of its strip
# and back up the east half, in a serpentine of 5.4 um bands.
set band_height [ord::microns_to_dbu 5.4]
set die_top [[$block getDieArea] yMax]
proc serpentine {insts band_height die_top upward} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {($die_top - $y) / $band_height}]
    if {$upward} {
      set band [expr {-$band}]
    }
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  # lsort is stable, so sorting by x and then by band gives the serpentine.
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from another clock domain.
proc is_first_stage {inst domain_of} {
  set source [trace_source [[$inst findITerm D] getNet]]
  if {![dict exists $domain_of $source]} {
    return 0
  }
  set own [dict get $domain_of [$inst getName]]
  set other [dict get $domain_of $source]
  return [expr {$other ne "" && $other ne $own}]
}

set report [open $build_dir/$level/scan_chains.txt w]
set chain 0
dict for {clock insts} $domains {
  set ordered [by_x $insts]
  set parts [dict get $shares $clock]
  set total [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    set strip [lrange $ordered $first $last]
    set half [expr {[llength $strip] / 2}]
    set flops [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height $die_top 0] \
      [serpentine [lrange $strip $half end] $band_height $die_top 1]]

    set end [expr {[llength $flops] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
      if {![is_first_stage [lindex $flops $k] $domain_of]} {
        break
      }
    }
    if {$k < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    if {$k != $end} {
      set keep [lindex $flops $k]
      set flops [lreplace $flops $k $k]
      lappend flops $keep
    }

    set in_port [lindex $chain_ins $chain]
    set out_port [lindex $chain_outs $chain]
    set shift_net [[$block findBTerm $in_port] getNet]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $shift_net
      set shift_net [[$inst findITerm QN] getNet]
    }

    set out_buffer [[driver_of [[$block findBTerm $out_port] getNet]] getInst]
    set buffer_input [$out_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $shift_net
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[driver_of $tie_net] getInst]
      odb::dbNet_destroy $tie_net
    }

    puts $report "chain $chain $in_port $out_port clock $clock flops [llength $flops] inverting"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $chain from $in_port to $out_port, [llength $flops] flops on $clock"
    incr chain
  }
}
close $report
