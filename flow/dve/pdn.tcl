source [file dirname [info script]]/setup.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 to M7 follow the lane's grid. M8 and M9 form the mesh under the bumps,
# which stand 50 um apart for each net, so the M9 straps repeat every 25 um
# and every other one lies under a bump. M8 runs over the lanes and lands on
# their M7 straps.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 spacing rule between M6 and M7 and the wire
# rules between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
define_pdn_grid -name lanes -macro -cells dve_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M7 M8}

# TABLE SRAM GRID
# The meta SRAMs are only 6 um tall, so the core's M6 straps can miss them.
# Each table SRAM gets its own M5 and M6 straps, at a pitch that crosses
# every such SRAM with both nets, tied up to the core's M7 straps.
define_pdn_grid -name table_rams -macro -cells {fakeram7_64x256 fakeram7_64x28} \
  -halo {1.0 1.08 1.0 1.08} -grid_over_boundary
add_pdn_stripe -grid table_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid table_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid table_rams -layers {M4 M5}
add_pdn_connect -grid table_rams -layers {M5 M6}
add_pdn_connect -grid table_rams -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
