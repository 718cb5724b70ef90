source [file join [file dirname [info script]] lib.tcl]

# Reads a test case's DEF with the kit's views and writes it as a database,
# with the signal layers that the flow sets before placement.
set platform [required_env FLOW_HOME]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$ram.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
  read_lef $lef
}
read_def [required_env DEF]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [expr {[info exists ::env(SIGNAL_LAYERS)] ? $::env(SIGNAL_LAYERS) : "M2-M7"}]
write_db [required_env ODB]
