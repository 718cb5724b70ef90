# Every pin is placed by its offset from the north-west corner, so that the
# base and south outlines put each pin at the same offset. West and east pins
# are on M4, north pins on M5, each on a track.
suppress_message PPL 70
set track 0.048
set die [[ord::get_db_block] getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
set east [ord::dbu_to_microns [$die xMax]]

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# West and east pins run south from 1.5 um below the corner, four tracks apart,
# with two microns between interfaces. All must lie in the northern 80% of the
# south outline's height.
set side_pitch [expr {4 * $track}]
set side_limit [expr {0.8 * $south_height}]
proc place_side {edge groups} {
  global track side_pitch side_limit north east
  set offset [expr {round(1.5 / $track) * $track + 0.036}]
  foreach group $groups {
    set names [ports_like $group]
    if {[llength $names] == 0} {
      error "pins: no port matches $group"
    }
    foreach name $names {
      set x [expr {$edge eq "west" ? 0 : $east}]
      place_pin -pin_name $name -layer M4 -location "$x [expr {$north - $offset}]" \
        -pin_size {0.24 0.024} -force_to_die_boundary
      set offset [expr {$offset + $side_pitch}]
    }
    set offset [expr {$offset - $side_pitch + round(2.0 / $track) * $track}]
  }
  if {$offset > $side_limit} {
    error "pins: $edge pins reach [format %.2f $offset] um from the north edge, over $side_limit"
  }
}
place_side west {s_ntc_* s_chk_* s_cpy_*}
place_side east {m_out_* m_vrd_* s_ack_*}

# North pins are two tracks apart. Scan, test and reset pins end 2 um west of
# the centre, clk is at the centre and reg_clk with the register port starts
# 2 um east of it. The centre is the same in both outlines.
set north_pitch [expr {2 * $track}]
set centre [expr {0.012 + round(($east / 2 - 0.012) / $track) * $track}]
set west_names [ports_like {scan_en test_mode scan_in* scan_out* rst_n reg_rst_n}]
set east_names {}
foreach name [concat reg_clk [ports_like {reg_*}]] {
  if {$name ni $west_names && $name ni $east_names} {
    lappend east_names $name
  }
}
set x [expr {$centre - round(2.0 / $track) * $track - ([llength $west_names] - 1) * $north_pitch}]
foreach name $west_names {
  place_pin -pin_name $name -layer M5 -location "$x $north" -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
place_pin -pin_name clk -layer M5 -location "$centre $north" -pin_size {0.024 0.24} -force_to_die_boundary
set x [expr {$centre + round(2.0 / $track) * $track}]
foreach name $east_names {
  place_pin -pin_name $name -layer M5 -location "$x $north" -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Every port must now be placed.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
