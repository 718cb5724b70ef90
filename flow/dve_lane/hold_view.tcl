# HOLD VIEW OF THE LANE
# hold_view rewrites a timing view that write_timing_model has just written in
# this session, so that each clock-to-output arc gives the earliest arrival
# at its output instead of the latest (views_corner.tcl says why). For each
# output pin with a rising_edge arc, it reads the earliest and latest arrival
# of each edge at the pin's driver in this session, with the derates unset as
# the model maker sets them aside, and adds their difference (never above 0)
# to every value of that edge's cell_rise or cell_fall table. The transition
# tables stay. A view with a combinational arc, an output pin whose driver or
# arrivals cannot be read, or a table that cannot be parsed is an error, since
# the shift would then be wrong. The report lists each pin's shift.

proc hold_view_driver {port_name} {
  set net [get_nets -quiet $port_name]
  if {[llength $net] != 1} {
    error "hold_view: no single net named $port_name"
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    error "hold_view: [llength $drivers] drivers on the net of $port_name"
  }
  return [lindex $drivers 0]
}

proc hold_view_arrival {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "hold_view: $key of [get_full_name $pin] reads '$value'"
  }
  return $value
}

proc hold_view {lib_file report_file} {
  set input [open $lib_file]
  set text [read $input]
  close $input
  if {[regexp {timing_type\s*:\s*combinational} $text]} {
    error "hold_view: $lib_file has a combinational arc, whose arrivals would mix with the registers'"
  }

  unset_timing_derate
  set lines [split $text \n]
  set out {}
  set pin ""
  set clocked 0
  set table ""
  set shifts [dict create]
  set changed 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set clocked 0
      set table ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set clocked 0
      set table ""
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      if {$pin eq ""} {
        error "hold_view: a rising_edge arc outside a pin"
      }
      set clocked 1
      if {![dict exists $shifts $pin]} {
        set driver [hold_view_driver $pin]
        set delta {}
        foreach edge {rise fall} {
          set early [hold_view_arrival $driver arrival_min_$edge]
          set late [hold_view_arrival $driver arrival_max_$edge]
          if {$early > $late} {
            error "hold_view: $pin $edge arrives at $early ps min, after $late ps max"
          }
          lappend delta $edge [expr {$early - $late}]
        }
        dict set shifts $pin $delta
      }
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      set delta [dict get [dict get $shifts $pin] $table]
      set moved {}
      foreach value [split $values ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "hold_view: value '$value' in $pin cell_$table"
        }
        lappend moved [format %.5f [expr {$value + $delta}]]
      }
      set line "$head[join $moved ,]$tail"
      set table ""
      incr changed
    } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
      error "hold_view: cannot parse the values of $pin cell_$table: $line"
    }
    lappend out $line
  }
  if {$changed != 2 * [dict size $shifts] || $changed == 0} {
    error "hold_view: $changed tables moved for [dict size $shifts] clocked output pins"
  }

  set output [open $lib_file w]
  puts -nonewline $output [join $out \n]
  close $output

  set report [open $report_file w]
  puts $report "# Clock-to-output arcs of $lib_file moved to the earliest arrival"
  puts $report "# (flow/dve_lane/hold_view.tcl); shift in ps, rise and fall"
  set all {}
  dict for {name delta} $shifts {
    puts $report [format "%-24s %8.2f %8.2f" $name [dict get $delta rise] [dict get $delta fall]]
    lappend all [dict get $delta rise] [dict get $delta fall]
  }
  set all [lsort -real $all]
  set summary [format "hold_view: %d pins, %d tables moved by %.2f to %.2f ps" \
    [dict size $shifts] $changed [lindex $all 0] [lindex $all end]]
  puts $report "# $summary"
  close $report
  puts $summary
}
