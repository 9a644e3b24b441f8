source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# BALANCE
# Pads are BUFx4f, the smallest buffer whose delay stays near 25 ps at SS
# ahead of any tree buffer.
set ::clock_pad_tolerance 6.0
source $::env(FLOW_DIR)/clock_balance.tcl
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set after_edit {detailed_placement; estimate_parasitics -placement}
balance_clock clk clk $pad_master cts {} $after_edit
balance_clock pclk pclk $pad_master cts {} $after_edit

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own beside its pin, fed from the
# tree net whose arrival puts the SRAM about 80 ps ahead of the registers at
# SS. The SRAM inputs need 50 ps of hold and are driven straight from
# registers, so an early SRAM clock saves their hold buffers, and the read
# data (218 ps) gains the same time toward its capture registers. Branches
# behind clock gates are not tapped.

proc tree_buffers {net} {
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend buffers $inst
      lappend queue $output
    }
  }
  return $buffers
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_arrivals [lsort -real $flop_arrivals]
set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set sram_lead 80.0
set target [expr {$median - $sram_lead}]
utl::info FLW 936 [format "Register clock at SS: median %.1f ps, SRAM target %.1f ps." $median $target]

# Candidate taps cost their miss of the target plus 0.3 ps for each micron
# of wire to the SRAM's buffer, which is about what that wire adds.
set buffer_delay 25.0
set hung 0
foreach {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [box_centre [$pin getBBox]] pin_x pin_y

  set best {}
  foreach tap [tree_buffers [$block findNet $net_name]] {
    # A pad drives one tree input, and another load there would slow every
    # sink below it.
    if {[regexp {^(sram_clock_buffer|clock_pad)_} [$tap getName]]} continue
    lassign [box_centre [$tap getBBox]] x y
    set distance [to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [late_arrival [$tap getName]/Y]
    set cost [expr {abs($arrival + $buffer_delay - $target) + 0.3 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $tap $arrival $distance]
    }
  }
  if {![llength $best]} {
    utl::error FLW 932 "no clock buffer on $net_name for SRAM $name"
  }
  lassign $best cost tap arrival distance

  # A tap may be a pad buffer, too weak for the wire to the SRAM pin.
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$hung]
  set net [odb::dbNet_create $block sram_clock_$hung]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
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
  utl::info FLW 937 [format "SRAM %s on %s (%.1f ps at its output, %.0f um away)." $name [$tap getName] $arrival $distance]
  incr hung
}
global_connect
detailed_placement
utl::info FLW 933 "Hung $hung SRAM clock pins on the register tree."

# Each SRAM buffer loads the tree net it taps, which slowed the sinks behind
# it by up to 20 ps on run base-8, so the tree is balanced once more.
estimate_parasitics -placement
balance_clock clk clk $pad_master sram {} $after_edit

source $::env(FLOW_DIR)/scan_restitch.tcl

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival, which the
# SDC can only find now that the tree is built, so it is read again with
# the SRAMs on the tree.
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
# Synthesis and placement map to LVT only. SLVT is allowed here, but the
# database holds no SLVT master (it was made at floorplan, with LVT and RVT
# read), so this repair sizes within LVT; the post-route timing ECO adds the
# SLVT masters (flow/eco_timing.tcl). Hold repair stays on LVT, whose buffers
# give more delay each.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup -max_iterations 300
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  utl::info FLW 935 [format "After repair at %s: setup %.1f ps, hold %.1f ps." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# CLOCK TRUNKS
# The tree nets between clock buffers and gates get a wide rule. Routed at
# the least width in the first routed run, one pclk trunk wire took 127.5 ps
# against the 46 ps that the tree was built for. M4 and M5 take three times
# the least width, because the kit forbids even multiples, and M6 and M7 the
# next width of their width tables. Leaf nets stay at the default rule.
create_ndr -name clock_trunk -width {M4:M5 0.072 M6:M7 0.16} -spacing {M4:M5 0.048 M6:M7 0.064}

proc clock_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]
}

set trunks 0
set queue {}
foreach port {clk pclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {![clock_tree_cell $inst]} {
      set trunk 0
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend queue [$output getNet]
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 938 "Wide rule on $trunks clock trunk nets."
