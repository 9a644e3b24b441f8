source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own beside its pins, driven from the
# net that feeds the nearest leaf buffer of its tree. Its clock then arrives
# with the registers' rather than ahead of them. Clock gates are not crossed,
# so an SRAM stays on its ungated branch.
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend queue $output
      foreach load [$output getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set hung 0
foreach {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [box_centre [$pin getBBox]] pin_x pin_y

  set nearest {}
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    lassign [box_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {![llength $nearest]} {
    utl::error FLW 932 "no leaf buffer on $net_name for SRAM $name"
  }
  set leaf [lindex $nearest 1]

  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$hung]
  set net [odb::dbNet_create $block sram_clock_$hung]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside the macro, in the keep-out that is kept for the
  # SRAM's own buffers. Detailed placement legalizes it.
  set macro [$sram getBBox]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - [to_dbu 1.0] - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + [to_dbu 1.0]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr hung
}
global_connect
utl::info FLW 933 "Hung $hung SRAM clock pins on the register tree."

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival, which the
# SDC can only find now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 934 [format "Before repair at %s: setup %.1f ps, hold %.1f ps." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# Setup repair is bounded. On the first full pass the worst paths (the shift
# network stages) gained nothing after about 200 moves, and the repair then
# ran on without end. The misses that are left stand in the run records.
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  utl::info FLW 935 [format "After repair at %s: setup %.1f ps, hold %.1f ps." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
