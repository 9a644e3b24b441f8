# Every supply pin, the SRAMs' included, must reach the grid. Until the logic
# is placed, only the grid and the macros are checked.
set grid_options {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set grid_options -floorplanning
    break
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    utl::error FLW 900 "check_power_grid failed on $net: $message"
  }
}
