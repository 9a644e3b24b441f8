# END OF THE TIMING ECO
# Filler cells go back into the rows on the database that the route repair
# left clean, and the slack of the result is read from its own extraction, one
# corner a spef as sign-off reads it.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_FINISH_IN_DB names a database in the results folder.
load_design $::env(ECO_FINISH_IN_DB) 5_route.sdc
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

proc extract_to_spef {odb spef} {
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] \n]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
}
extract_to_spef $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  utl::info FLW 950 [format "After the ECO at %s: setup %.1f ps, hold %.1f ps." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
