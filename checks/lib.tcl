proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Each database is read into a database of its own, so that two outlines or
# two levels can be compared in one session.
proc open_block {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Fill and decap carry no logic and are left out of every count.
proc is_logic_cell {master} {
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    return 0
  }
  return [expr {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

proc is_tap_cell {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}]
}

proc master_area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# CELL AND MACRO AREAS
# Returns a dict of cells (logic and tap cells), rams and lanes (instances of
# the hardened lane), each an area in um2, and lane_count.
proc level_areas {block {lane_master dve_lane}} {
  set areas [dict create cells 0.0 rams 0.0 lanes 0.0 lane_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $block $master]
    if {[$master getName] eq $lane_master} {
      dict incr areas lane_count
      dict set areas lanes [expr {[dict get $areas lanes] + $area}]
    } elseif {[$master isBlock]} {
      dict set areas rams [expr {[dict get $areas rams] + $area}]
    } elseif {[is_logic_cell $master]} {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

# All standard cells and SRAMs of both levels over the top's core.
proc utilization {top lane} {
  set top_areas [level_areas $top]
  set lane_areas [level_areas $lane]
  set lane_count [dict get $top_areas lane_count]
  if {$lane_count == 0} {
    error "the top holds no dve_lane instance"
  }
  set core [$top getCoreArea]
  set core_area [expr {[microns $top [$core dx]] * [microns $top [$core dy]]}]
  if {$core_area <= 0} {
    error "the top has no core area"
  }
  set used [expr {[dict get $top_areas cells] + [dict get $top_areas rams]
                  + $lane_count * ([dict get $lane_areas cells] + [dict get $lane_areas rams])}]
  return [dict create percent [expr {100.0 * $used / $core_area}] used $used core $core_area \
            core_width [microns $top [$core dx]] core_height [microns $top [$core dy]] \
            top_cells [dict get $top_areas cells] top_rams [dict get $top_areas rams] \
            lane_count $lane_count lane_cells [dict get $lane_areas cells] lane_rams [dict get $lane_areas rams]]
}

# PINS
# The edge of a pin is the die edge nearest the centre of its shape. Its
# place is the centre's offset east and south of the die's north-west corner.
proc pin_places {block} {
  set die [$block getDieArea]
  set places {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      error "pin [$bterm getName] is not placed"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [dict create \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set east_of_corner [microns $block [expr {$x - [$die xMin]}]]
    set south_of_corner [microns $block [expr {[$die yMax] - $y}]]
    dict set places [$bterm getName] [list $edge $east_of_corner $south_of_corner]
  }
  return $places
}

# The interfaces of the top by edge. Everything else belongs on the north edge.
proc expected_edge {name} {
  if {[regexp {^(s_ntc_|s_chk_|s_cpy_)} $name]} {
    return west
  }
  if {[regexp {^(m_out_|m_vrd_|s_ack_)} $name]} {
    return east
  }
  return north
}

# Pins on their edges, none on the south edge, and the west and east pins in
# the northern 80% of their edges. Returns a list of faults.
proc pin_side_faults {block} {
  set die [$block getDieArea]
  set height [microns $block [$die dy]]
  set faults {}
  dict for {name place} [pin_places $block] {
    lassign $place edge east_of_corner south_of_corner
    set expected [expected_edge $name]
    if {$edge ne $expected} {
      lappend faults "$name is on the $edge edge, not the $expected edge"
    } elseif {$edge in {west east} && $south_of_corner > 0.8 * $height} {
      lappend faults [format "%s lies %.2f um from the north edge, beyond 80%% of the %.2f um edge" $name $south_of_corner $height]
    }
  }
  return $faults
}

proc report_faults {title faults} {
  foreach fault $faults {
    puts "FAIL $title: $fault"
  }
  return [llength $faults]
}
