# LAST REPAIR ON THE ROUTED DATABASE (patch stage)
# The post-route repair (eco.tcl) routes every net again, which moves the
# slack by a few picoseconds; what it leaves is mended here with the fewest
# changes to the wiring. The level's script sets stage_dir, block_views and
# patch_corners (corner name and kit corner pairs: slow, typical, fast) and
# clock_slew_limit, may set layer_adjustments, and sources this file.
#
# With ECO_STEP=extract the repaired database (eco.odb) is extracted as
# sign-off extracts it. With ECO_STEP=patch, on those wires:
#  1. data slew: a repeater halfway to the far loads of each net over the
#     limit that the constraints set (step 1 below says why not repair_design).
#  2. clock slew at TT: the buffer that drives a clock pin over sign-off's
#     clock limit (clock_slew_limit) takes the next larger size.
#  3. setup at SS: cells on failing paths take their SLVT twin, which has the
#     same footprint and pins, so no wire changes. A swap that would bring a
#     hold slack below hold_floor is taken back.
#  4. input ports (where the level sets port_buffer_cell): a buffer beside
#     the pin of a port whose one load is not a buffer, or whose hold at FF,
#     as sign-off would read it, is under port_hold_floor.
# Cells that 1, 2 and 4 add or resize are legalised with every other cell held,
# and only their nets are routed again. A change between a block's ports and
# its first registers changes its timing views, and with them every stage of
# the level above from the tree on.
source $flow_dir/common/backend.tcl
source $flow_dir/common/route_changed.tcl
set ::clock_tree_built 1
set reports $stage_dir/reports
file mkdir $reports
# PATCH_ROUND=2 patches the first round's database (patch.odb) again, into
# patch2.odb, with the wires that the first round routed; PATCH_ROUND=3
# patches patch2.odb into patch3.odb.
set patch_round [expr {[info exists ::env(PATCH_ROUND)] ? $::env(PATCH_ROUND) : 1}]
set patch_input [expr {$patch_round == 1 ? "eco" : $patch_round == 2 ? "patch" : "patch[expr {$patch_round - 1}]"}]
set patch_name [expr {$patch_round == 1 ? "patch" : "patch$patch_round"}]
set patch_spef $stage_dir/$patch_name.spef
set setup_target 5.0
set hold_floor 10.0
set port_hold_floor 5.0
set max_swaps 400
if {![info exists clock_slew_limit]} {
  error "patch: the level sets no clock_slew_limit"
}

proc set_cut_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

if {$::env(ECO_STEP) eq "extract"} {
  read_db $stage_dir/$patch_input.odb
  remove_fillers
  write_db $stage_dir/${patch_name}_unfilled.odb
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $patch_spef
  exit
}

read_corners $patch_corners
read_db $stage_dir/${patch_name}_unfilled.odb
read_constraints
foreach {corner kit_corner} $patch_corners {
  read_spef -corner $corner $patch_spef
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
# The incremental route starts before any change (started after the swaps,
# the estimator stopped with EST-0104).
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists layer_adjustments]} {
  set layer_adjustments [list $signal_layers 0.25]
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set db [ord::get_db]

# Setup is read at SS and hold at FF, as sign-off reads them. (The worst
# slack over all corners read -385 ps in this session after the swaps, where
# a fresh session on the written database read -0.8 ps at SS and +61.7 at TT
# on the lane.)
proc corner_slack {path_delay corner} {
  # One path a path group: the worst of them.
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "patch: no $path_delay path at the $corner corner"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc patch_summary {label} {
  set setup [corner_slack max slow]
  set hold [corner_slack min fast]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "patch: $label setup [format %.1f $setup] ps at SS, hold [format %.1f $hold] ps at FF, $slew slew and $capacitance capacitance violations"
}
patch_summary "extracted"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $reports/${patch_name}_before_setup.txt

# CELLS THAT MAY CHANGE
# Clock tree cells and clock gates keep their Vt (step 3 sizes clock
# buffers).
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name found base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Wires of cells that keep their footprint stay; every other change loses
# the wires of its nets.
proc cell_state {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
  set state [list $master {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set state_before {}
foreach inst [$block getInsts] {
  dict set state_before [$inst getName] [cell_state $inst]
}

# 1. DATA SLEW
# Pins over a slew limit, with the limit: the lines of the timer's report.
proc slew_violators {corner} {
  utl::teeStringBegin
  report_check_types -max_slew -corner $corner -violators -digits 3
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line all pin limit slew]} {
      lappend found [list $pin $limit $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "patch: unparsed slew line: $line"
    }
  }
  return $found
}
# repair_design left these pins as they were: it estimates a net's wire
# from placement, where the routed wire, which sign-off reads, is longer.
# Each net with a load over the limit at SS gets a repeater halfway between
# its driver and the centroid of the loads that lie beyond half the
# farthest load's distance, driving those loads.
proc pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}
set repeaters 0
set nets {}
foreach item [slew_violators slow] {
  lassign $item pin limit slew
  set net [get_nets -of_objects [get_pins $pin]]
  dict set nets [get_full_name $net] 1
}
dict for {net_name dummy} $nets {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set port [get_ports -quiet -of_objects $net]
  if {[llength $driver] == 1} {
    lassign [pin_xy $driver] dx dy
  } elseif {[llength $driver] == 0 && [llength $port] == 1} {
    # A net driven by an input port starts at the port's pin.
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "patch: net $net_name over the slew limit has [llength $driver] drivers and [llength $port] ports"
  }
  set loads {}
  set farthest 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_xy $load] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $load $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance > $farthest / 2} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set mid_x [ord::dbu_to_microns [expr {round(($dx + $sum_x / [llength $far]) / 2)}]]
  set mid_y [ord::dbu_to_microns [expr {round(($dy + $sum_y / [llength $far]) / 2)}]]
  incr repeaters
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $far \
    -location [list $mid_x $mid_y] -buffer_name patch_repeater_$repeaters -net_name patch_repeater_net_$repeaters
  puts "patch: repeater patch_repeater_$repeaters at ($mid_x, $mid_y) um on $net_name for [llength $far] of [llength $loads] loads, [format %.1f [ord::dbu_to_microns $farthest]] um from the driver"
}
patch_summary "after [dict size $nets] repeaters, estimated"

# 2. CLOCK SLEW AT TT
# The clock pins' limit comes from the specification, not from the
# constraints, so it is set here for this check alone.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# The timer's slew check did not apply a clock-path limit to register clock
# pins here, so each clock pin's slew at TT is read from report_slews, as
# sign-off reads it at TT.
proc clock_slew_violators {limit} {
  set pins {}
  foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
    utl::teeStringBegin
    report_slews -corner typical $pin
    set text [utl::teeStringEnd]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text all rise_min rise_max fall_min fall_max]} {
      error "patch: unparsed slew report: $text"
    }
    if {max($rise_max, $fall_max) > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}
# A register whose clock pin is over the limit and stands more than 10 um
# from the buffer that drives it moves next to that buffer: the slew at a
# far sink is mostly its wire's (a BUFx16f leaf read 61.5 ps at TT at two
# registers 20 um west of it). Its net keeps its extracted wire until it is
# routed again, so its buffer is not sized in this round.
set moved_nets {}
foreach pin [clock_slew_violators [expr {$clock_slew_limit - 3.0}]] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_xy $driver] dx dy
  lassign [pin_xy $pin] x y
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu 10.0] && [is_register $inst]} {
    $inst setLocation [expr {$dx - [[$inst getMaster] getWidth] / 2}] [expr {$dy - [[$inst getMaster] getHeight] / 2}]
    dict set moved_nets [get_full_name $net] 1
    puts "patch: [$inst getName] moved next to the clock buffer that drives it, [format %.1f [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]] um away"
  }
}
set sized {}
for {set round 1} {$round <= 4} {incr round} {
  set pins [clock_slew_violators [expr {$clock_slew_limit - 3.0}]]
  set drivers {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    if {[dict exists $moved_nets [get_full_name $net]]} {
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF[^_]+)_ASAP7_75t_(L|R|SL)$} $master found size vt]} {
      error "patch: clock pin over the slew limit behind $name ($master), not a buffer"
    }
    set index [lsearch $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      # Sign-off's clock check then judges the pin; the stage goes on.
      puts "patch: clock buffer $name ($master) has no larger size"
      continue
    }
    set new [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt
    replace_cell $cell $new
    dict set sized $name $new
    puts "patch: clock buffer $name $master -> $new"
  }
}
if {[llength [clock_slew_violators $clock_slew_limit]] > 0} {
  puts "patch: clock pins still over $clock_slew_limit ps at TT after resizing"
}
patch_summary "after clock buffer sizing, estimated"

# 4. INPUT PORTS
# Only where the level sets port_buffer_cell. The scan chains are stitched
# from their ports after the ports were buffered, so a chain's first register
# may take its port directly, with only a hold buffer of the tree's repair
# between them, and sign-off wants a buffer there. Each input port whose one
# load is not a buffer gets a buffer beside its pin (scan_en and test_mode,
# held constant at sign-off, drive trees of their own). A port whose hold at
# FF, as sign-off would read it, is under port_hold_floor gets a buffer too,
# where its setup slack at SS leaves room for one.
#
# The constraints time each port budget from the clock pin of the register
# nearest the mean clock arrival. This session loads three corners, and the
# register it takes is the one nearest the mean over all three; sign-off
# loads one corner and takes the one nearest that corner's mean. In the
# twelfth pass the base's session took u_rdchain.g_slot[2].beat[132]_reg and
# read scan_in[0] at +9.7 ps at FF, where sign-off took
# u_ntc_q.fp_all[688]_reg and read -0.5 ps. So a port's hold here is lowered
# by how far the session's register arrives after the mean at FF (when it
# arrives before, the hold is left as read). On that database this reads
# scan_in[0] at -0.2 ps, 0.3 ps above sign-off. A port whose hold so read is
# under port_hold_floor gets a buffer. That floor is lower than the stage's
# hold_floor: the tree's hold repair timed the ports against the session's
# register too, so in the base 46 ports read between 3 and 10 ps so, and a
# buffer on each would route about 90 nets again for no sign-off miss.
proc reference_offset {clock corner} {
  set labels [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $labels] != 1} {
    error "patch: [llength $labels] reference registers recorded for $clock, not 1"
  }
  set pin $::clock_arrival::chosen([lindex $labels 0])
  set mean [mean_clock_arrival $clock $corner]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock $corner]} {
    error "patch: no arrival of $clock at [get_full_name $pin] at corner $corner"
  }
  set arrival [sta::time_sta_ui [dict get $rising $clock $corner]]
  puts [format "patch: %s reference %s arrives %.1f ps at %s, mean %.1f ps" \
    $clock [string range [lindex $labels 0] [string length "$clock,"] end] $arrival $corner $mean]
  return [expr {max(0.0, $arrival - $mean)}]
}
proc port_xy {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc port_path {port path_delay corner} {
  return [lindex [find_timing_paths -from $port -path_delay $path_delay -corner $corner] 0]
}
proc port_slack {port path_delay corner} {
  set path [port_path $port $path_delay $corner]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
if {[info exists port_buffer_cell]} {
  set port_buffers 0
  set offsets [dict create]
  foreach clock {clk reg_clk} {
    dict set offsets $clock [reference_offset $clock fast]
  }
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
      continue
    }
    set reason ""
    if {[llength $loads] == 1 && ![string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
      set reason "meets [get_full_name $loads]"
    }
    if {$reason eq ""} {
      set path [port_path $port min fast]
      if {$path ne ""} {
        set clock [get_name [get_property $path startpoint_clock]]
        if {![dict exists $offsets $clock]} {
          error "patch: [get_full_name $port] is timed for hold against $clock, which has no reference offset"
        }
        set read [get_property $path slack]
        set hold [expr {$read - [dict get $offsets $clock]}]
        if {$hold < $port_hold_floor && [port_slack $port max slow] > 100.0} {
          set reason [format "hold %.1f ps at FF as sign-off would read it (%.1f ps here)" $hold $read]
        }
      }
    }
    if {$reason eq ""} {
      continue
    }
    incr port_buffers
    insert_buffer -buffer_cell $port_buffer_cell -net $net -location [port_xy $port] \
      -buffer_name patch_port_buffer_$port_buffers -net_name patch_port_net_$port_buffers
    puts "patch: port buffer patch_port_buffer_$port_buffers on [get_full_name $port], $reason"
  }
  patch_summary "after $port_buffers port buffers, estimated"
}

# LEGALISE AND ROUTE THE CHANGES
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state_before $name] && [dict get $state_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[dict size $touched] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Legalisation may have moved a new cell; its nets are among the touched.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name] || [dict get $state_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name] || [dict get $state_before $name] ne [cell_state $inst]} {
    incr changed
  }
}
puts "patch: $changed cells added, moved or resized, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
# 3. SETUP BY VT SWAP
# The swaps come after the incremental global route has ended: swapped
# within it, the cells' nets lost their wires at its end (17 open nets on
# the lane, seen by sign-off's routing and LVS checks).
set swapped {}
set refused {}
for {set round 1} {$round <= 60 && [dict size $swapped] < $max_swaps} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set batch {}
  foreach path $paths {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set delay [expr {$arrival - $previous}]
        set inst [sta::sta_to_db_inst $cell]
        if {$delay > $best_delay && ![dict exists $refused $name]
            && ![dict exists $batch $name]
            && [slvt_twin $inst] ne "" && ![is_clock_cell $inst]} {
          set best $name
          set best_cell $cell
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set batch $best $best_cell
    }
  }
  if {[dict size $batch] == 0} {
    puts "patch: round $round, [llength $paths] paths under $setup_target ps and no cell left to swap"
    break
  }
  # Hold slack of each changed cell's outputs before the swap.
  set before {}
  proc output_hold {cell} {
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return $hold
  }
  dict for {name cell} $batch {
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    dict set before $name [list $cell $old [output_hold $cell]]
    replace_cell $cell [[slvt_twin $inst] getName]
  }
  set taken 0
  dict for {name state} $before {
    lassign $state cell old old_hold
    set hold [output_hold $cell]
    if {$hold < min($old_hold, $hold_floor)} {
      replace_cell $cell $old
      dict set refused $name 1
      incr taken
    } else {
      dict set swapped $name $old
    }
  }
  puts "patch: round $round, [llength $paths] paths under $setup_target ps, [expr {[dict size $batch] - $taken}] cells to SLVT, $taken taken back for hold, worst setup [format %.1f [corner_slack max slow]] ps at SS"
}
puts "patch: [dict size $swapped] cells swapped to SLVT"
set output [open $reports/${patch_name}_vt_swaps.txt w]
puts $output "# Cells that the patch stage swapped to their SLVT twin (old master)"
dict for {name old} $swapped {
  puts $output "$name $old"
}
close $output
patch_summary "after Vt swaps"
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 -fields {slew cap} > $reports/${patch_name}_after_swaps_setup.txt


set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
if {[dict size $touched] > 0} {
  set violations [route_changed_nets $stage_dir $patch_name]
  puts "patch: the detailed route of the changed nets ended with $violations violations"
}
write_db $stage_dir/$patch_name.odb
