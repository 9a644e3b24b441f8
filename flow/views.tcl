# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner comes
# from the same rules and differs only in its name. The technology LEF gives
# the cuts no resistance, so they take the platform's RC settings.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ulva_fec_$corner.spef
read_spef $views/ulva_fec_$corner.spef

# CONSTRAINTS
# The top's own cells drive the ports, so the model is written without the
# SDC's port drivers: set_driving_cell is skipped while the SDC is read.
# Otherwise the clock port's driver is counted into every arc.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell

write_timing_model -library_name ulva_fec_$corner -cell_name ulva_fec $views/ulva_fec_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ulva_fec.lef
}
