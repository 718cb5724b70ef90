source [file join [file dirname [info script]] lib.tcl]

set base [open_block [required_env BASE_DB]]
set south [open_block [required_env SOUTH_DB]]
set tolerance 0.001

set failed 0
foreach {outline block} [list base $base south $south] {
  incr failed [report_faults "pin_offsets $outline" [pin_side_faults $block]]
}

set base_places [pin_places $base]
set south_places [pin_places $south]
set moved {}
dict for {name place} $base_places {
  if {![dict exists $south_places $name]} {
    lappend moved "$name is missing from the south outline"
    continue
  }
  lassign $place edge east south
  lassign [dict get $south_places $name] other_edge other_east other_south
  if {$edge ne $other_edge || abs($east - $other_east) > $tolerance || abs($south - $other_south) > $tolerance} {
    lappend moved [format "%s is at (%.3f, %.3f) um from the north-west corner in the base outline and at (%.3f, %.3f) in the south outline" \
      $name $east $south $other_east $other_south]
  }
}
dict for {name place} $south_places {
  if {![dict exists $base_places $name]} {
    lappend moved "$name is missing from the base outline"
  }
}
incr failed [report_faults pin_offsets $moved]

puts "pin_offsets: [dict size $base_places] pins compared, [llength $moved] moved"
if {$failed} {
  exit 1
}
puts "PASS pin_offsets"
