# ROUTING THE CHANGED NETS OF A ROUTED DATABASE
# Used by the post-route repair (eco.tcl) and the patch stage (patch.tcl),
# after their own incremental global route: the changed nets have lost their
# wires, every other net keeps its own (or, with a repair's eco_reroute set
# to all, every signal net has lost its wires).
#
# The detailed router can stop with DRT-1231 ("Pin ... does not have access
# point") on a scan input of a cell that was not changed. In the sixth pass
# it did so on the lane's repair (u_parse.window[451]_reg/SI) and three times
# on the south outline's (fp_l2[172]_reg/SI, lane_cpy_data[96]_reg/SI,
# fp_l2[75]_reg/SI); taking off the named cells' nets or their access points
# did not help. Routing every net again in the same session after such a
# stop ended with violations that the router did not clear: 530 after the
# south's repair and 93 after its patch stage, where the route stage's own
# route of every net, in a session of its own, had ended with 0.
#
# So the session writes its database as it stands before the detailed route
# (filled, each net with its guides). If the route of the changed nets stops
# with DRT-1231 or ends with violations, that database becomes the input of
# the stage's next session (full_route.tcl), which routes every signal net
# afresh, and this session exits with status 3, which the stage's make
# recipe reads as "route every net in a new session". Any other stop is an
# error.

set full_route_status 3

proc access_point_pins {text} {
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
    lappend pins $pin
  }
  return $pins
}

# stage_dir and stage name the files: reports/<stage>_drc.rpt, the database
# before the route <stage>_before_route.odb, and the next session's input
# <stage>_full_route_input.odb. With fallback 0 (every net already without
# wires) a stop is an error and violations are returned as they are.
proc route_changed_nets {stage_dir stage {fallback 1}} {
  global full_route_status
  set drc_report $stage_dir/reports/${stage}_drc.rpt
  set before $stage_dir/${stage}_before_route.odb
  set input $stage_dir/${stage}_full_route_input.odb
  # A report or input left from an earlier run must not be read as this one's.
  file delete -force $drc_report
  if {$fallback} {
    file delete -force $input
    write_db $before
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [access_point_pins "$route_log\n$message"]
    if {!$fallback || [llength $pins] == 0} {
      error "route_changed_nets: detailed route stopped: $message"
    }
    set reason "the detailed route stopped with DRT-1231 on [join $pins {, }]"
  } else {
    set violations [drc_violations $drc_report]
    if {!$fallback || $violations == 0} {
      file delete -force $before
      return $violations
    }
    set reason "the detailed route of the changed nets ended with $violations violations"
  }
  file rename -force $before $input
  puts "route_changed_nets: $reason; every signal net of $input is routed again in a new session (exit status $full_route_status)"
  exit $full_route_status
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
