source [file dirname [info script]]/setup.tcl
set level $backend_level
read_db $build_dir/$level/patch3.odb

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
set final $build_dir/$level/final
save_stage final
write_def $final.def
write_verilog $final.v

# PARASITICS
# Cut resistances are the ones that sign-off uses, since the kit's
# technology LEF gives none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
