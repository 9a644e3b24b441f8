# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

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
