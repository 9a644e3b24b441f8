# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# global_connect skips dont_touch cells, and the kept lead ties come from
# synthesis with dont_touch set, so their supply pins are joined here with
# dont_touch lifted for the moment.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# The grids are in flow/pdn_grid.tcl, which the post-route timing ECO reads too.
source $::env(FLOW_DIR)/pdn_grid.tcl
