source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slow corner only: the flow's libraries are the SS ones.
set summary $::env(REPORTS_DIR)/3_place_paths.rpt
report_worst_slack -max > $summary
report_tns >> $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [exec cat $summary]
