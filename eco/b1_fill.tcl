# B1 FILL AND SUPPLIES
# The last step of the B1 ECO, on the database that the route repair left
# clean (flow/route_repair.tcl): metal fill as in the flow's 6_1_fill, and the
# supplies of the spare cells that the ECO used.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(FILL_IN_DB)
set block [ord::get_db_block]

if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}

# global_connect skips dont_touch cells, so the lead ties are lifted for it.
set ties {}
foreach name {u_lead.u_lead_bit0 u_lead.u_lead_bit1} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1010 "Lead tie $name is not in the database."
  }
  lappend ties $inst
}
foreach inst $ties { $inst setDoNotTouch 0 }
global_connect
foreach inst $ties { $inst setDoNotTouch 1 }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_BASE_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
