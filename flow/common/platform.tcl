# PLATFORM FILES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file normalize $flow_dir/../build]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set ram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

# LIBERTY BY CORNER
# The kit holds a second, later RVT SIMPLE view at FF, so every file is named
# by its release. Synthesis maps to LVT alone, which gives the flops, clock
# buffers and most logic. RVT and SLVT are loaded for repair. The SRAM views
# are typical only and serve every corner.
proc liberty_files {kit_corner} {
  global lib_dir ram_masters
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach ram $ram_masters {
    lappend libs $lib_dir/$ram.lib
  }
  return $libs
}
set slow_libs [liberty_files SS]

# The platform keeps the tiny and fractional drives out because they congest
# routing. DFFHQx4 has no scan twin, so no flop may map to it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

proc read_platform_lef {} {
  global tech_lef cell_lefs platform ram_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach ram $ram_masters {
    read_lef $platform/lef/$ram.lef
  }
}

proc read_platform_liberty {} {
  global slow_libs platform
  source $platform/liberty_suppressions.tcl
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Every stage after the floorplan restarts from the database of the stage
# before it and reads the timing views and constraints again.
proc load_stage {stage} {
  global build_dir platform level level_libs sdc
  read_platform_liberty
  foreach lib $level_libs {
    read_liberty $lib
  }
  read_db $build_dir/$level/$stage.odb

  # A constraint whose object matches nothing is only a warning to the
  # timer, so the flow stops on it here.
  utl::teeStringBegin
  read_sdc $sdc
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-[0-9]+\] [^\n]* not found} $sdc_messages found]} {
    error "load_stage: $found"
  }

  source $platform/setRC.tcl
  # The platform's clock wire resistance (51 ohm/um) is well above that of M5
  # (19 ohm/um), where the clock tree is routed.
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  global build_dir level
  write_db $build_dir/$level/$stage.odb
}

# The flow stops on an endpoint without a constraint, a register without a
# clock, a combinational loop or a bad generated clock.
proc check_constraints {} {
  global build_dir level
  set report $build_dir/$level/reports/constraints.txt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  if {[file size $report] > 0} {
    error "check_constraints: [exec head -1 $report], see $report"
  }
}
