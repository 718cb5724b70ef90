# ROUTING THE CHANGED NETS OF A ROUTED DATABASE
# Used by the post-route repair (eco.tcl) and the patch stage (patch.tcl),
# after their own incremental global route: the changed nets have lost their
# wires, every other net keeps its own.
#
# The detailed router can stop with DRT-1231 ("Pin ... does not have access
# point") on a pin of a net that was not changed, next to a moved or new
# cell. The router writes its wires into the database only when it ends, so
# after such a stop the wires of every net on the named pin's cell are taken
# off as well, keeping their global-route guides, and the router runs again,
# up to four times. Any other error, and DRT-1231 again on a pin already
# handled, stops the stage.

proc access_point_pins {text} {
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
    lappend pins $pin
  }
  return $pins
}

proc route_changed_nets {drc_report} {
  set block [ord::get_db_block]
  set freed {}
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
    if {[llength $pins] == 0 || $attempt >= 4} {
      error "route_changed_nets: detailed route stopped (attempt $attempt): $message"
    }
    foreach pin $pins {
      if {[dict exists $freed $pin]} {
        error "route_changed_nets: DRT-1231 again on $pin after its cell's nets were taken off"
      }
      dict set freed $pin 1
      # The router prints the name with its brackets escaped, as the
      # database may hold it; the plain name is tried next.
      set cell_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $cell_name]]
      }
      if {$inst eq "NULL"} {
        error "route_changed_nets: DRT-1231 names $pin, whose cell is not in the database"
      }
      set names {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend names [$net getName]
        }
      }
      puts "route_changed_nets: DRT-1231 on $pin (attempt $attempt): wires taken off [llength $names] nets of [$inst getName]: $names"
    }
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
