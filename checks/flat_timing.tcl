source [file join [file dirname [info script]] lib.tcl]
set repo_root [file normalize [file join [file dirname [info script]] ..]]

# Report output of a body as a string. Errors pass through, which the
# timer's own with_output_to_variable would swallow.
proc captured {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set out [open $path.part w]
  puts -nonewline $out $text
  close $out
  file rename -force $path.part $path
}

# LIBERTY
# The kit's clock gates pass the clock only under a "when" condition on ENA
# and SE, and OpenSTA stops the clock at every gate whose SE is held at 1:
# in shift mode 13,000 registers were left without a clock. The sequential
# files are read from copies without that condition, as sign-off reads them.
proc gate_fixed_liberty {files out_dir} {
  set result {}
  foreach path $files {
    if {![file isfile $path]} {
      error "no Liberty file $path"
    }
    if {![string match *_SEQ_* [file tail $path]]} {
      lappend result $path
      continue
    }
    set copy [file join $out_dir liberty [regsub {\.gz$} [file tail $path] ""]]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
      set source [open $path rb]
      set text [read $source]
      close $source
      if {[file extension $path] eq ".gz"} {
        set text [zlib gunzip $text]
      }
      set removed [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$removed == 0} {
        error "$path holds no clock gate condition to remove"
      }
      write_text $copy $text
    }
    lappend result $copy
  }
  return $result
}

proc lane_view {lane_dir corner} {
  return [file join $lane_dir handoff dve_lane_[string tolower $corner].lib]
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

# LINK
# Fill, decap and tap cells have no timing view and link as empty boxes.
# Any other cell without one, the lane above all, is a load error.
proc lane_instances {view} {
  set lanes [get_cells -quiet -filter "ref_name == dve_lane" *]
  if {![llength $lanes]} {
    error "the top holds no dve_lane instance"
  }
  foreach lane $lanes {
    set name [get_full_name $lane]
    set hierarchical [get_property $lane is_hierarchical]
    if {$view eq "flat" && !$hierarchical} {
      error "$name has no netlist: the lane's final.v does not define dve_lane"
    }
    if {$view eq "abstract" && [[$lane cell] liberty_cell] eq "NULL"} {
      error "$name has no timing view"
    }
  }

  set boxes {}
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst cell]
    if {[$cell liberty_cell] eq "NULL"} {
      set master [get_name $cell]
      if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict incr boxes $master
      }
    }
  }
  if {[dict size $boxes]} {
    error "cells without a timing view: $boxes"
  }
  return [lsort [lmap lane $lanes {get_full_name $lane}]]
}

proc level_of {name lanes} {
  foreach lane $lanes {
    if {[string first $lane/ $name] == 0} {
      return $lane
    }
  }
  return top
}

# PARASITICS
# A driver without parasitics is a fault only where its net has a load. The
# others are unread inputs, unused SRAM outputs and clock tree dummy loads.
proc drives_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin_error pin $port]
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

proc read_parasitics {view lanes lane_dir top_dir} {
  set text [captured [list read_spef [require_file [file join $top_dir final.spef]]]]
  if {$view eq "flat"} {
    foreach lane $lanes {
      append text [captured [list read_spef -path $lane [require_file [file join $lane_dir final.spef]]]]
    }
  }
  puts -nonewline $text
  if {[regexp {(?:Error|Warning)[^\n]*} $text found]} {
    error "parasitics: $found"
  }

  set report [captured {report_parasitic_annotation -report_unannotated}]
  set unloaded 0
  set faults {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section missing
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {$section eq "missing" && ![drives_load $name]} {
      incr unloaded
      continue
    }
    set plain [string map {\\ {}} $name]
    dict lappend faults [level_of $plain $lanes] "$plain ($section)"
  }
  if {$section ne "partial"} {
    error "report_parasitic_annotation gave no summary"
  }
  if {[dict size $faults]} {
    set lines {}
    dict for {level names} $faults {
      lappend lines "$level: [llength $names] pins on loaded nets without full parasitics, first [lindex $names 0]"
    }
    error "parasitics: [join $lines {; }]"
  }
  puts "parasitics: every loaded net annotated; $unloaded drivers without parasitics have no load"
}

proc read_levels {view corner lane_dir top_dir out_dir} {
  suppress_msg 1212 198
  foreach lib [gate_fixed_liberty [corner_liberty $corner] $out_dir] {
    read_liberty $lib
  }
  if {$view eq "flat"} {
    read_verilog [require_file [file join $lane_dir final.v]]
  } else {
    read_liberty [require_file [lane_view $lane_dir $corner]]
  }
  read_verilog [require_file [file join $top_dir final.v]]
  if {[catch {link_design dve} linked] || !$linked} {
    error "dve does not link: $linked"
  }
  set lanes [lane_instances $view]
  read_parasitics $view $lanes $lane_dir $top_dir
  return $lanes
}

# CONSTRAINTS
# An object that the SDC names and the netlist lacks is only a warning to
# the timer, so it stops the check here.
#
# The port budgets count from the register that at_mean_arrival picks: the
# one nearest the mean clock arrival over the registers that the session
# sees. In the abstract view these are the top's own registers, as in the
# top's sign-off and in the top's hand-off views, which are the contract
# with the chip. In the flat view the lanes' registers would join the mean
# (about 16 ps earlier at FF, seventh pass, base) and move every port's
# delay with it. So the abstract session records the register that it
# picked for each clock, and the flat session of the same mode and corner
# counts the port budgets from that register too. A flat session whose SDC
# calls at_mean_arrival stops if no abstract session has recorded one.
proc reference_file {out_dir mode corner} {
  return [file join $out_dir sessions [session_name abstract $mode $corner].reference]
}

# Each clock that the SDC hands to at_mean_arrival gets a line: the pin that
# it picked, or "-" where it picked none (a clock that reaches no register
# here, which at_mean_arrival counts from the ideal edge).
proc mean_arrival_clocks {sdc} {
  set source [open $sdc]
  set text [read $source]
  close $source
  return [regexp -all -inline {\[at_mean_arrival ([^\]\s]+)\]} $text]
}

proc record_references {sdc path} {
  set lines {}
  foreach {call clock} [mean_arrival_clocks $sdc] {
    set picked [expr {[array exists ::clock_arrival::chosen] ? [array names ::clock_arrival::chosen $clock,*] : {}}]
    if {[llength $picked] > 1} {
      error "at_mean_arrival picked [llength $picked] registers for $clock"
    }
    set label [expr {[llength $picked] ? [string range [lindex $picked 0] [string length $clock,] end] : "-"}]
    lappend lines "$clock $label"
  }
  write_text $path [join [lsort -unique $lines] \n]\n
}

proc reference_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "the reference register pin $name matches [llength $pins] pins in the flat view"
  }
  # The abstract view counts a lane's clock pin as a register's. In the flat
  # view that pin is hierarchical, and the timer crashes on it as a
  # reference (signal 11).
  if {[get_property $pins is_hierarchical]} {
    error "the reference register pin $name is a lane's pin, which the flat view cannot count from"
  }
  return $pins
}

proc referenced_sdc {sdc reference out_path} {
  set calls [mean_arrival_clocks $sdc]
  if {![llength $calls]} {
    return $sdc
  }
  set source [open $sdc]
  set text [read $source]
  close $source
  if {![file isfile $reference]} {
    error "$sdc counts port budgets from at_mean_arrival, and no abstract session recorded its reference register ($reference)"
  }
  set pins [dict create]
  set handle [open $reference]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set pins [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  foreach {call clock} $calls {
    if {![dict exists $pins $clock]} {
      error "the abstract session recorded no reference register for $clock ($reference)"
    }
    set pin [dict get $pins $clock]
    if {$pin eq "-"} {
      set text [string map [list $call "\[list -clock $clock\]"] $text]
    } else {
      set text [string map [list $call "\[list -clock $clock -reference_pin \[reference_pin {$pin}\]\]"] $text]
    }
  }
  write_text $out_path $text
  return $out_path
}

proc read_mode_sdc {sdc view} {
  global repo_root
  require_file $sdc
  set ::clock_tree_built 1
  set here [pwd]
  cd $repo_root
  set text [captured [list read_sdc $sdc]]
  cd $here
  puts -nonewline $text
  if {[regexp {Warning[^\n]*not found[^\n]*} $text found]} {
    error "$sdc: $found"
  }

  # The lane's constraints derate its typical-only SRAMs by 10%, and its
  # views carry that. The top's SDC cannot name them, so the flat view adds it.
  set lane_rams [get_lib_cells -quiet */fakeram_256x128]
  if {$view eq "flat" && [llength $lane_rams]} {
    set_timing_derate -early 0.90 -cell_delay $lane_rams
    set_timing_derate -late 1.10 -cell_delay $lane_rams
  }
}

# ENDPOINTS
# Each endpoint's worst path, with where it starts and ends: top (a top
# instance), port, lane (inside a lane) or lane_pin (a lane view's pin).
proc place_of {name lanes} {
  set level [level_of $name $lanes]
  set rest [expr {$level eq "top" ? $name : [string range $name [string length $level/] end]}]
  set leaf [expr {[string first / $rest] >= 0}]
  if {$level eq "top"} {
    return [expr {$leaf ? "top" : "port"}]
  }
  return [expr {$leaf ? "lane" : "lane_pin"}]
}

proc path_ends {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args]
}

proc endpoint_rows {side lanes} {
  set worst {}
  foreach end [path_ends $side] {
    set endpoint [get_full_name [$end pin]]
    set slack [get_property $end slack]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    dict set worst $endpoint [list $slack $start]
  }
  set rows {}
  dict for {endpoint values} $worst {
    lassign $values slack start
    lappend rows [list end $side [place_of $endpoint $lanes] $endpoint $slack [place_of $start $lanes] $start]
  }
  return $rows
}

proc totals {rows side} {
  set wns ""
  set tns 0.0
  set failing 0
  set count 0
  foreach row $rows {
    if {[lindex $row 0] ne "end" || [lindex $row 1] ne $side} {
      continue
    }
    set slack [lindex $row 4]
    incr count
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $wns $tns $failing $count]
}

# LANE BOUNDARY
# The lane's pins that carry data; its clock pin is left out.
proc boundary_pins {lanes} {
  set pins {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set clocked 0
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf] && [sta::is_clock $other]} {
          set clocked 1
        }
      }
      $iterator finish
      if {!$clocked} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "the lanes have no data pins"
  }
  return $pins
}

proc clock_pin_arrival {inst side} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return [get_property $pin arrival_${side}_rise]
    }
  }
  return ""
}

# The timer deletes its path ends at the next arrival query, so everything
# is read from them first.
proc path_facts {end} {
  set points [get_property $end points]
  set kind other
  if {[$end is_check]} {
    set kind check
  } elseif {[$end is_output_delay]} {
    set kind output
  }
  return [dict create \
    pins [lmap point $points {get_property $point pin}] \
    times [lmap point $points {get_property $point arrival}] \
    slack [get_property $end slack] \
    margin [sta::time_sta_ui [$end margin]] \
    kind $kind \
    period [expr {$kind eq "check" ? [get_property [$end target_clk] period] : "-"}]]
}

# A path's time from the launching clock pin is split by level. A wire that
# crosses the lane's edge counts to the top, and so does a port's external
# delay. The check's own setup or hold time counts to the capturing level.
# For a setup check between registers the rest of the period (clock) is
# what went to uncertainty, skew between the launching and capturing
# registers and reconvergence credit. Paths from or to a port (scan) keep
# their own port budgets and are listed as port.
proc crossing_row {facts side lanes} {
  dict with facts {}
  set names [lmap pin $pins {get_full_name $pin}]
  set levels [lmap name $names {level_of $name $lanes}]

  set start_level [lindex $levels 0]
  set launch 0.0
  if {[place_of [lindex $names 0] $lanes] in {top lane}} {
    set launch [clock_pin_arrival [[lindex $pins 0] instance] $side]
    if {$launch eq "" || ![string is double $launch]} {
      error "[lindex $names 0] has no launching clock"
    }
  }
  set spent [dict create top 0.0 lane 0.0]
  set previous $launch
  set previous_level $start_level
  set previous_pin ""
  set key ""
  foreach pin $pins time $times level $levels {
    if {$level ne $previous_level} {
      set part top
      set inner [expr {$level eq "top" ? $previous_pin : $pin}]
      set key [get_full_name [$inner net]]
    } else {
      set part [expr {$level eq "top" ? "top" : "lane"}]
    }
    dict set spent $part [expr {[dict get $spent $part] + $time - $previous}]
    set previous $time
    set previous_level $level
    set previous_pin $pin
  }
  if {$key eq ""} {
    error "no lane edge on the path to [lindex $names end]"
  }

  set direction [expr {$start_level eq "top" ? "in" : "out"}]
  set clock -
  if {$kind eq "check"} {
    if {$side eq "max"} {
      set clock [expr {$period - $slack - [dict get $spent top] - [dict get $spent lane] - $margin}]
    }
    set capture [expr {$direction eq "in" ? "lane" : "top"}]
    dict set spent $capture [expr {[dict get $spent $capture] + $margin}]
  }
  if {"port" in [list [place_of [lindex $names 0] $lanes] [place_of [lindex $names end] $lanes]]} {
    set kind port
  }
  return [list cross $side $direction $key $slack [dict get $spent top] [dict get $spent lane] $clock $kind \
            [lindex $names end] [lindex $names 0]]
}

proc crossing_rows {side lanes boundary} {
  set facts [lmap end [path_ends $side -through $boundary] {path_facts $end}]
  if {![llength $facts]} {
    error "no timed path crosses the lane's edge"
  }
  return [lmap item $facts {crossing_row $item $side $lanes}]
}

# SESSION
proc session_name {view mode corner} {
  return ${view}_${mode}_$corner
}

proc corner_sides {corner} {
  switch -- $corner {
    SS { return max }
    FF { return min }
    TT { return {max min} }
  }
  error "unknown corner $corner (SS, TT or FF)"
}

proc side_label {side} {
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

proc ps {value} {
  if {![string is double -strict $value]} {
    return [expr {$value eq "" ? "-" : $value}]
  }
  return [format %.1f $value]
}

proc run_session {view mode corner lane_dir top_dir out_dir sdc} {
  set name [session_name $view $mode $corner]
  set session_dir [file join $out_dir sessions]
  file delete -force [file join $session_dir $name.tsv] [file join $session_dir $name.txt] [file join $session_dir ${name}_paths.txt]
  set started [clock seconds]

  set lanes [read_levels $view $corner $lane_dir $top_dir $out_dir]
  set reference [reference_file $out_dir $mode $corner]
  set given_sdc $sdc
  if {$view eq "flat"} {
    set sdc [referenced_sdc $sdc $reference [file join $session_dir $name.sdc]]
  } else {
    file delete -force $reference
  }
  read_mode_sdc $sdc $view
  if {$view eq "abstract"} {
    record_references $sdc $reference
  }
  puts "loaded in [expr {[clock seconds] - $started}] s"

  set rows {}
  set text "$view $mode $corner: [llength $lanes] lanes ([join $lanes {, }]), SDC $sdc\n"
  if {[info commands mean_clock_arrival] ne ""} {
    set mean [mean_clock_arrival clk]
    lappend rows [list mean_arrival clk $mean]
    append text "mean clk arrival at the registers that this view sees: [ps $mean] ps\n"
  }
  if {$view eq "abstract" || $sdc ne $given_sdc} {
    set handle [open $reference]
    foreach line [split [string trim [read $handle]] \n] {
      if {[llength $line] != 2} {
        continue
      }
      append text "port budgets of [lindex $line 0] count from [lindex $line 1]\n"
    }
    close $handle
  }
  set boundary {}
  if {$view eq "flat"} {
    set boundary [boundary_pins $lanes]
  }
  set paths [file join $session_dir ${name}_paths.txt]
  file mkdir $session_dir
  set verdict PASS
  foreach side [corner_sides $corner] {
    set ends [endpoint_rows $side $lanes]
    lassign [totals $ends $side] wns tns failing count
    if {$count == 0} {
      error "no timed endpoint for [side_label $side]"
    }
    set rows [concat $rows $ends]
    lappend rows [list total $side $wns $tns $failing $count]
    append text [format "%s: WNS %s ps, TNS %s ps, %d of %d endpoints failing\n" \
                   [side_label $side] [ps $wns] [ps $tns] $failing $count]
    if {$wns < 0} {
      set verdict FAIL
    }

    set redirect [expr {$side eq [lindex [corner_sides $corner] 0] ? "redirect_file_begin" : "redirect_file_append_begin"}]
    sta::$redirect $paths
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
    if {$view eq "flat"} {
      puts "WORST PATHS ACROSS THE LANE EDGE"
      report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded -digits 1
    }
    sta::redirect_file_end

    if {$view eq "flat"} {
      set crossings [crossing_rows $side $lanes $boundary]
      set rows [concat $rows $crossings]
      append text "[side_label $side]: [llength $crossings] endpoints whose worst path crosses the lane edge\n"
    }
  }
  lappend rows [list done $verdict]

  set tsv ""
  foreach row $rows {
    append tsv [join $row \t] \n
  }
  write_text [file join $session_dir $name.tsv] $tsv
  append text "worst paths: $paths\n$verdict flat_timing $name\n"
  write_text [file join $session_dir $name.txt] $text
  puts -nonewline $text
  return $verdict
}

# SUMMARY
proc read_session {out_dir view mode corner} {
  set path [file join $out_dir sessions [session_name $view $mode $corner].tsv]
  if {![file isfile $path]} {
    error "no results of the $view session at $mode $corner ($path)"
  }
  set source [open $path]
  set rows [lmap line [split [string trimright [read $source] \n] \n] {split $line \t}]
  close $source
  if {[lindex $rows end 0] ne "done"} {
    error "the $view session at $mode $corner did not finish ($path)"
  }
  return $rows
}

proc run_time {out_dir view mode corner} {
  set path [file join $out_dir sessions [session_name $view $mode $corner].time]
  if {![file isfile $path]} {
    return "not recorded"
  }
  set source [open $path]
  set words [split [lindex [split [string trim [read $source]] \n] end]]
  close $source
  lassign $words seconds kilobytes
  if {![string is double -strict $seconds] || ![string is integer -strict $kilobytes]} {
    return "not recorded"
  }
  return [format "%.0f s, %.1f GB" $seconds [expr {$kilobytes / 1048576.0}]]
}

proc stats {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc worst_of {rows} {
  set result {}
  foreach row $rows {
    lassign $row key slack
    if {![dict exists $result $key] || $slack < [dict get $result $key]} {
      dict set result $key $slack
    }
  }
  return $result
}

proc wns_tns {values} {
  if {![llength $values]} {
    return [list - - 0]
  }
  set tns 0.0
  set failing 0
  foreach value $values {
    if {$value < 0} {
      set tns [expr {$tns + $value}]
      incr failing
    }
  }
  return [list [lindex [lsort -real $values] 0] $tns $failing]
}

# Flat against abstract, endpoint by endpoint. Top endpoints are grouped by
# where their flat worst path starts. A lane input is the lane's pin: the
# abstract view ends there, and the flat view is the worst path through it.
proc compare_side {flat abstract side} {
  set groups {"top endpoints, paths from the top" "top endpoints, paths from a lane" "lane inputs" "inside the lanes"}
  foreach view {flat abstract} {
    foreach group $groups {
      set collected($view,$group) {}
    }
    foreach row [set $view] {
      lassign $row kind row_side
      if {$row_side ne $side} {
        continue
      }
      if {$kind eq "end"} {
        lassign $row kind row_side place endpoint slack start_place start
        if {$place in {top port}} {
          set group [expr {$start_place in {top port} ? [lindex $groups 0] : [lindex $groups 1]}]
        } elseif {$place eq "lane_pin"} {
          set group "lane inputs"
        } elseif {$start_place eq "lane"} {
          set group "inside the lanes"
        } else {
          continue
        }
        lappend collected($view,$group) [list $endpoint $slack]
      } elseif {$kind eq "cross" && [lindex $row 2] eq "in"} {
        set group "lane inputs"
        lappend collected($view,$group) [list [lindex $row 3] [lindex $row 4]]
      }
    }
  }

  # Top endpoints keep the group of their flat worst path in both views.
  set flat_group {}
  foreach group [lrange $groups 0 1] {
    foreach row $collected(flat,$group) {
      dict set flat_group [lindex $row 0] $group
    }
  }
  set abstract_top [concat $collected(abstract,[lindex $groups 0]) $collected(abstract,[lindex $groups 1])]
  set collected(abstract,[lindex $groups 0]) {}
  set collected(abstract,[lindex $groups 1]) {}
  foreach row $abstract_top {
    set key [lindex $row 0]
    set group [expr {[dict exists $flat_group $key] ? [dict get $flat_group $key] : [lindex $groups 0]}]
    lappend collected(abstract,$group) $row
  }

  set text [format "%-34s %9s %9s %9s %10s %8s %8s %8s %8s\n" \
              "[side_label $side] by endpoint group" endpoints "flat WNS" "abs. WNS" "flat TNS" compared \
              "diff min" mean max]
  set worst_differences {}
  foreach group $groups {
    set flat_worst [worst_of $collected(flat,$group)]
    set abstract_worst [worst_of $collected(abstract,$group)]
    lassign [wns_tns [dict values $flat_worst]] flat_wns flat_tns
    lassign [wns_tns [dict values $abstract_worst]] abstract_wns
    set differences {}
    dict for {key slack} $flat_worst {
      if {[dict exists $abstract_worst $key]} {
        set difference [expr {$slack - [dict get $abstract_worst $key]}]
        lappend differences $difference
        lappend worst_differences [list $difference $key $group $slack [dict get $abstract_worst $key]]
      }
    }
    lassign [stats $differences] low mean high
    if {$group eq "inside the lanes"} {
      set abstract_wns n/a
    }
    append text [format "%-34s %9d %9s %9s %10s %8d %8s %8s %8s\n" $group [dict size $flat_worst] \
                   [ps $flat_wns] [ps $abstract_wns] [ps $flat_tns] [llength $differences] [ps $low] [ps $mean] [ps $high]]
  }
  append text "most negative differences (flat minus abstract, ps):\n"
  foreach item [lrange [lsort -real -index 0 $worst_differences] 0 7] {
    lassign $item difference key group flat_slack abstract_slack
    append text [format "  %8s  %s (flat %s, abstract %s; %s)\n" [ps $difference] $key [ps $flat_slack] [ps $abstract_slack] $group]
  }
  return $text
}

proc worst_text {rows view side} {
  set ends [lmap row $rows {expr {[lindex $row 0] eq "end" && [lindex $row 1] eq $side ? $row : [continue]}}]
  set text "worst [side_label $side] endpoints, $view:\n"
  foreach row [lrange [lsort -real -index 4 $ends] 0 9] {
    lassign $row kind row_side place endpoint slack start_place start
    append text [format "  %8s  %s -> %s\n" [ps $slack] $start $endpoint]
  }
  return $text
}

# Budgets of a path across the lane's edge at 1 GHz, in ps.
set lane_budget 250.0
set top_budget 650.0
set kept_budget 100.0

proc crossing_text {flat side judged} {
  global lane_budget top_budget kept_budget
  set rows {}
  foreach row $flat {
    if {[lindex $row 0] eq "cross" && [lindex $row 1] eq $side} {
      lappend rows $row
    }
  }
  set text "[side_label $side] across the lane edge: [llength $rows] endpoints\n"
  set text_rows [format "  %-3s %-6s %8s %7s %7s %7s  %s\n" dir kind slack top lane clock "lane pin: start -> endpoint"]
  foreach row [lrange [lsort -real -index 4 $rows] 0 11] {
    lassign $row kind row_side direction key slack top lane clock path_kind
    append text_rows [format "  %-3s %-6s %8s %7s %7s %7s  %s: %s -> %s\n" $direction $path_kind [ps $slack] [ps $top] [ps $lane] \
                        [ps $clock] $key [lindex $row 10] [lindex $row 9]]
  }
  foreach direction {in out} {
    foreach path_kind {check port output other} {
      set selected [lmap row $rows {expr {[lindex $row 2] eq $direction && [lindex $row 8] eq $path_kind ? $row : [continue]}}]
      if {![llength $selected]} {
        continue
      }
      lassign [wns_tns [lmap row $selected {lindex $row 4}]] wns tns failing
      append text [format "  %s, %s: %d endpoints, WNS %s ps, TNS %s ps, %d failing\n" \
                     [expr {$direction eq "in" ? "top to lane" : "lane to top"}] \
                     [dict get {check "register to register" port "from or to a port" output "output delay" other "other"} $path_kind] \
                     [llength $selected] [ps $wns] [ps $tns] $failing]
    }
  }
  append text "  worst paths, in ps from the launching clock pin (the setup or hold time counts to the capturing level):\n$text_rows"
  if {!$judged} {
    return $text
  }

  set checks [lmap row $rows {expr {[lindex $row 8] eq "check" ? $row : [continue]}}]
  set verdict within
  foreach {label index limit} [list lane 6 $lane_budget top 5 $top_budget kept 7 $kept_budget] {
    set over [lmap row $checks {expr {[lindex $row $index] > $limit ? $row : [continue]}}]
    set worst [lindex [lsort -real -decreasing -index $index $checks] 0]
    append text [format "  budget %-4s %5.0f ps: largest %s ps (%s), %d of %d paths over\n" $label $limit \
                   [ps [lindex $worst $index]] [lindex $worst 3] [llength $over] [llength $checks]]
    if {[llength $over]} {
      set verdict over
    }
  }
  append text "  lane boundary budget: $verdict\n"
  return $text
}

proc run_summary {out_dir sessions} {
  set overall "flat timing of both levels against the top with the lane's views\n"
  set verdict PASS
  foreach session $sessions {
    lassign [split $session :] mode corner
    set flat [read_session $out_dir flat $mode $corner]
    set abstract [read_session $out_dir abstract $mode $corner]
    set text "$mode $corner\n"
    foreach view {flat abstract} {
      set rows [set $view]
      append text "$view ([run_time $out_dir $view $mode $corner]):"
      foreach row $rows {
        switch -- [lindex $row 0] {
          mean_arrival { append text " mean clk arrival [ps [lindex $row 2]] ps;" }
          total {
            lassign $row kind side wns tns failing count
            append text [format " %s WNS %s ps, TNS %s ps, %d of %d failing;" [side_label $side] [ps $wns] [ps $tns] $failing $count]
            append overall [format "%-5s %-2s %-8s %-5s WNS %8s ps  TNS %10s ps  %5d of %6d failing\n" \
                              $mode $corner $view [side_label $side] [ps $wns] [ps $tns] $failing $count]
          }
          done {
            append text " [lindex $row 1]\n"
            if {[lindex $row 1] ne "PASS"} {
              set verdict FAIL
            }
          }
        }
      }
    }
    foreach side [corner_sides $corner] {
      append text [worst_text $flat flat $side]
      append text [worst_text $abstract abstract $side]
      append text [compare_side $flat $abstract $side]
      append text [crossing_text $flat $side [expr {$mode eq "func" && $side eq "max"}]]
    }
    append text "worst paths: [file join $out_dir sessions [session_name flat $mode $corner]_paths.txt]\n"
    write_text [file join $out_dir flat_timing_${mode}_$corner.txt] $text
    if {[regexp -line {^  lane boundary budget: (.*)$} $text -> budget]} {
      append overall "$mode $corner lane boundary budget: $budget\n"
    }
  }
  append overall "$verdict flat_timing\n"
  write_text [file join $out_dir flat_timing.txt] $overall
  puts -nonewline $overall
  return $verdict
}

# MAIN
if {[info exists levels_library]} {
  return
}

if {[catch {
  source $repo_root/flow/common/platform.tcl
  source $repo_root/flow/common/backend.tcl
  set view [required_env VIEW]
  set out_dir [required_env OUT_DIR]
  if {$view eq "summary"} {
    set verdict [run_summary $out_dir [required_env SESSIONS]]
  } elseif {$view in {flat abstract}} {
    set mode [required_env MODE]
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dve_$mode.sdc"}]
    set verdict [run_session $view $mode [required_env CORNER] [file normalize [required_env LANE_DIR]] \
                   [file normalize [required_env TOP_DIR]] $out_dir [file normalize [file join $repo_root $sdc]]]
  } else {
    error "VIEW is $view, not flat, abstract or summary"
  }
} message]} {
  puts "ERROR flat_timing: $message"
  exit 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
