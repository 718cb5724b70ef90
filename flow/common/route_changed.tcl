# ROUTING THE CHANGED NETS OF A ROUTED DATABASE
# Used by the post-route repair (eco.tcl) and the patch stage (patch.tcl),
# after their own incremental global route: the changed nets have lost their
# wires, every other net keeps its own.
#
# The detailed router can stop with DRT-1231 ("Pin ... does not have access
# point") on a scan input whose net was changed, of a cell that was not. The
# router writes its wires into the database only when it ends. Taking off
# the wires of the named cells' nets and routing again was tried on the
# lane's repair and the south outline's: each new attempt stopped on other
# pins (u_parse.window[451]_reg/SI; then fp_l2[172]_reg/SI, then
# lane_cpy_data[96]_reg/SI and fp_l2[75]_reg/SI). So after DRT-1231 every
# signal net loses its wires, keeping its global-route guides, and the router
# runs once more, as a full route of the same guides, which has not stopped
# so. Any other error, and DRT-1231 in that full route, stops the stage.
# In the sixth pass both such routes on the south outline ended with
# violations that the router did not clear (530 after the repair, 93 after
# the patch), where the route stage's own full route had ended with 0; the
# stage reports them, and sign-off judges them.

proc access_point_pins {text} {
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
    lappend pins $pin
  }
  return $pins
}

proc route_changed_nets {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # A report left from an earlier run must not be read as this one's.
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    set pins [access_point_pins "$route_log\n$message"]
    if {[llength $pins] == 0 || $attempt >= 2} {
      error "route_changed_nets: detailed route stopped (attempt $attempt): $message"
    }
    set rerouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "route_changed_nets: DRT-1231 on [join $pins {, }]; every routed signal net ($rerouted) loses its wires and is routed again"
  }
}

# The number of violations in a report of detailed_route -output_drc; a
# missing report is an error.
proc drc_violations {report} {
  if {![file exists $report]} {
    error "drc_violations: no report $report"
  }
  set input [open $report]
  set count [regexp -all -line {^violation type:} [read $input]]
  close $input
  return $count
}
