source $::env(SCRIPTS_DIR)/load.tcl

# A0 DATABASE
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set touched {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc inputs {inst} {
  return [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# REGISTERS BY NAME
# Yosys names a flop after its register and appends the cell type after a
# dollar sign. OpenROAD escapes the brackets of a bus bit.
set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 970 "Register $name is not in the A0 database."
  }
  return [dict get $registers $name]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# The last stage of a two-flop synchronizer is the flop of the instance whose
# output reaches no other flop of it. Hold buffers and an inverter may stand
# between the stages.
proc reaches {net targets {depth 8}} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {$inst in $targets} { return 1 }
    if {$depth > 0 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] &&
        [reaches [[$inst findITerm Y] getNet] $targets [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc synchronizer_output {prefix} {
  global registers
  set stages [dict values [dict filter $registers key $prefix.*]]
  set last [lmap inst $stages { if {[reaches [output_net $inst] $stages]} continue; set inst }]
  if {[llength $stages] != 2 || [llength $last] != 1} {
    utl::error FLW 971 "Synchronizer $prefix does not have two stages in a row."
  }
  return [lindex $last 0]
}

# NETS THROUGH BUFFERS
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc port_behind {net} {
  set source [driver_through_buffers $net]
  set ports [$source getBTerms]
  if {[llength $ports] != 1} { return "" }
  return [[lindex $ports 0] getName]
}

# An input port's net at the end of its chain of input and hold buffers, where
# the A0 logic reads it, so that a new load keeps the hold delay that the A0
# repair gave the port.
proc buffered_port {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set deepest $net
  set depth 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current level
    if {$level > $depth} {
      set deepest $current
      set depth $level
    }
    foreach load [$current getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
        lappend pending [list [[[$load getInst] findITerm Y] getNet] [expr {$level + 1}]]
      }
    }
  }
  return $deepest
}

# Instances in the fan-in of a pin, up to registers and ports.
proc fanin {iterm depth} {
  set found {}
  set pending [list [list $iterm $depth]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry pin level
    set net [$pin getNet]
    if {$net eq "NULL" || $level == 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_register $inst] || $inst in $found} continue
    lappend found $inst
    foreach input [inputs $inst] { lappend pending [list $input [expr {$level - 1}]] }
  }
  return $found
}

# Ports and registers that a pin depends on.
proc support {iterm} {
  set sources {}
  foreach inst [concat [list [$iterm getInst]] [fanin $iterm 12]] {
    foreach input [inputs $inst] {
      set net [$input getNet]
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] { lappend sources [$port getName] }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_register [$driver getInst]]} { lappend sources [[$driver getInst] getName] }
    }
  }
  return [lsort -unique $sources]
}

# CONNECTIONS
# Spares and their tie nets are dont_touch, which odb enforces on connect and
# disconnect, so the flag is lifted for the edit and set again after it.
proc connect_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  foreach object $held { $object setDoNotTouch 1 }
  utl::info FLW 972 "[$inst getName]/[[$iterm getMTerm] getName]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 973 "Net $name exists already."
  }
  return $net
}

# FREE SPARES
# A spare is free while every input is on its group's tie net and a gate's
# output is open.
proc on_tie {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match spare_*_tie [$net getName]]}]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $pin] eq "NULL"} { return "" }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

set free_gates {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {[on_tie [$inst findITerm D]] && [clock_port [$inst findITerm CLK]] eq "pclk"} {
      lappend free_flops $inst
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie $iterm]} { set free 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* $master]} { set free 0 }
  }
  if {$free && ![string match TIE* $master]} { lappend free_gates $inst }
}
utl::info FLW 974 "Free spares: [llength $free_gates] gates, [llength $free_flops] pclk flops."

# The nearest free spare of a kind (NOR2x1, say), taken from the pool.
proc take_spare {kind place} {
  global free_gates
  set best ""
  foreach inst $free_gates {
    if {![string match ${kind}_* [[$inst getMaster] getName]]} continue
    if {$best eq "" || [distance [centre $inst] $place] < [distance [centre $best] $place]} { set best $inst }
  }
  if {$best eq ""} {
    utl::error FLW 975 "No free spare $kind is left."
  }
  set free_gates [lsearch -all -inline -not -exact $free_gates $best]
  return $best
}

proc gate {kind place pins} {
  set inst [take_spare $kind $place]
  dict for {pin net} $pins { connect_pin [$inst findITerm $pin] $net }
  return $inst
}

global_route -start_incremental

# LLR READY LEAD
# The lead value goes from 1 to 2 by swapping the nets of the two kept tie
# cells, so that the tie-high drives lead[1] and the tie-low lead[0].
set tie_high [$block findInst u_lead.u_lead_bit0]
set tie_low [$block findInst u_lead.u_lead_bit1]
if {$tie_high eq "NULL" || $tie_low eq "NULL" ||
    ![string match TIEHI* [[$tie_high getMaster] getName]] ||
    ![string match TIELO* [[$tie_low getMaster] getName]]} {
  utl::error FLW 976 "The lead ties u_lead.u_lead_bit0 (TIEHI) and u_lead.u_lead_bit1 (TIELO) are not in the A0 database."
}
set lead_bit0 [[$tie_high findITerm H] getNet]
set lead_bit1 [[$tie_low findITerm L] getNet]
connect_pin [$tie_high findITerm H] $lead_bit1
connect_pin [$tie_low findITerm L] $lead_bit0

# NO-CONVERGENCE FLAG SOURCES
# Every register of the flag's cone gives its inverted output (QN). The APB
# reset is the D net of prst_prev, which follows it.
set toggle_sync_n [output_net [synchronizer_output u_apb.u_done_sync]]
set reference_n [output_net [register u_apb.done_reference]]
set at_cap_n [output_net [register u_apb.u_done_event.done_at_cap]]
set converged_n [output_net [register u_apb.u_done_event.done_converged]]
set apb_reset [[[register u_apb.prst_prev] findITerm D] getNet]
set write_data [buffered_port {pwdata[9]}]

# The STATUS write decode is taken from the clear term of block_done (bit 8).
# Synthesis gave it either as an AND3 of pwdata[8], the STATUS address and
# the write access, or as an OR3 of the three inverted.
proc data_bit_polarity {net} {
  if {[port_behind $net] eq {pwdata[8]}} { return high }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] &&
      [port_behind [[[$driver getInst] findITerm A] getNet]] eq {pwdata[8]}} {
    return low
  }
  return ""
}

set clear_gate ""
set decode ""
foreach inst [fanin [[register u_apb.block_done] findITerm D] 6] {
  set master [[$inst getMaster] getName]
  foreach input [inputs $inst] {
    set polarity [data_bit_polarity [$input getNet]]
    if {($polarity eq "high" && [string match AND3* $master]) ||
        ($polarity eq "low" && [string match OR3* $master])} {
      set clear_gate $inst
      set decode $polarity
    }
  }
}
if {$clear_gate eq ""} {
  utl::error FLW 977 "The clear term of u_apb.block_done is neither an AND3 with pwdata\[8\] nor an OR3 with its inverse."
}
set status_select ""
set status_write ""
foreach input [inputs $clear_gate] {
  if {[data_bit_polarity [$input getNet]] ne ""} continue
  set sources [support $input]
  if {{pwdata[8]} in $sources} {
    utl::error FLW 978 "A write decode input of [$clear_gate getName] depends on pwdata\[8\]."
  }
  if {"psel" in $sources} {
    set status_write [$input getNet]
  } elseif {[llength [lsearch -all -inline -not -glob $sources {paddr*}]] == 0} {
    set status_select [$input getNet]
  }
}
if {$status_select eq "" || $status_write eq ""} {
  utl::error FLW 979 "The STATUS select and write access are not found at [$clear_gate getName]."
}
utl::info FLW 987 "STATUS decode from [$clear_gate getName], active $decode."

# STATUS bit 9 is read through the AOI21 in front of prdata[9]. Its B input
# is the inverted read enable, and A1 AND A2 is the inverted value of bit 9.
set read_flop [register {u_apb.prdata[9]}]
set read_net [driver_through_buffers [[$read_flop findITerm D] getNet]]
set read_gate [[$read_net getFirstOutput] getInst]
if {![string match AOI21* [[$read_gate getMaster] getName]]} {
  utl::error FLW 980 "u_apb.prdata\[9\] is not driven by an AOI21, as in the A0 netlist."
}
set read_term [[$read_gate findITerm A2] getNet]

# SPARE FLOP
# The nearest free pclk spare flop to the registers of the cone keeps its
# clock and scan connections, and its QN becomes the inverted flag.
set cone [list [register u_apb.block_done] $read_flop $clear_gate [register u_apb.done_reference]]
set x 0
set y 0
foreach inst $cone {
  lassign [centre $inst] cx cy
  set x [expr {$x + $cx / [llength $cone]}]
  set y [expr {$y + $cy / [llength $cone]}]
}
set flag_flop ""
foreach inst $free_flops {
  if {$flag_flop eq "" || [distance [centre $inst] [list $x $y]] < [distance [centre $flag_flop] [list $x $y]]} {
    set flag_flop $inst
  }
}
if {$flag_flop eq ""} {
  utl::error FLW 981 "No free pclk spare flop is left."
}
set place [centre $flag_flop]
set flag_n [output_net $flag_flop]

# SET TERM
set toggle_both_low [new_net b1_toggle_both_low]
set toggle_differs [new_net b1_toggle_differs]
set event_n [new_net b1_done_event_n]
set at_cap [new_net b1_at_cap]
set set_n [new_net b1_no_convergence_set_n]
set flag_set [new_net b1_no_convergence_set]
gate NOR2x1 $place [list A $toggle_sync_n B $reference_n Y $toggle_both_low]
gate AOI21x1 $place [list A1 $toggle_sync_n A2 $reference_n B $toggle_both_low Y $toggle_differs]
gate INVx2 $place [list A $toggle_differs Y $event_n]
gate INVx2 $place [list A $at_cap_n Y $at_cap]
gate NAND2x1 $place [list A $at_cap B $converged_n Y $set_n]
gate NOR2x1 $place [list A $event_n B $set_n Y $flag_set]

# HOLD TERM
# The flag holds unless STATUS is written with bit 9 set.
set write_access [new_net b1_status_write]
set flag_hold [new_net b1_no_convergence_hold]
if {$decode eq "high"} {
  set write_access_n [new_net b1_status_write_n]
  gate NAND2x1 $place [list A $status_select B $status_write Y $write_access_n]
  gate INVx2 $place [list A $write_access_n Y $write_access]
  set read_select $status_select
} else {
  set read_select [new_net b1_status_select]
  gate NOR2x1 $place [list A $status_select B $status_write Y $write_access]
  gate INVx2 $place [list A $status_select Y $read_select]
}
gate AOI21x1 $place [list A1 $write_access A2 $write_data B $flag_n Y $flag_hold]

# NEXT STATE
# Cleared while the APB side is in reset, like the other STATUS bits.
set flag_keep_n [new_net b1_no_convergence_keep_n]
set flag_next [new_net b1_no_convergence_next]
gate NOR2x1 $place [list A $flag_set B $flag_hold Y $flag_keep_n]
gate NOR2x1 $place [list A $apb_reset B $flag_keep_n Y $flag_next]
connect_pin [$flag_flop findITerm D] $flag_next

# READ PATH
# A2 of the read gate takes its old term AND NOT (STATUS select AND flag),
# so that bit 9 reads the flag when STATUS is read.
set read_term_n [new_net b1_read_bit9_term_n]
set flag [new_net b1_no_convergence_flag]
set read_term_new [new_net b1_read_bit9_term]
gate INVx2 $place [list A $read_term Y $read_term_n]
gate INVx2 $place [list A $flag_n Y $flag]
gate AOI21x1 $place [list A1 $read_select A2 $flag B $read_term_n Y $read_term_new]
connect_pin [$read_gate findITerm A2] $read_term_new

utl::info FLW 982 [format "Flag register %s at (%.2f, %.2f) um." [$flag_flop getName] \
  [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]

# ROUTING
# Every net that gained or lost a pin loses its old wires, so that the router
# connects it again. No cell moves, so only the metal layers change.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# HELD NETS
# Only the touched nets are routed; every other net is held as it is
# (flow/held_route.tcl).
source $::env(FLOW_DIR)/held_route.tcl

# The router's own pin access crashed while it wrote the access points of
# held nets back (signal 11 in setAccessPoint), so the A0 access points are
# used as they are.
#
# The router does not hold new wires to the corner spacing of special wires.
# On the base-4 A0 five M2 and M3 corner spacing misses were left between new
# wires and held copies, which only sign-off's routing check and DRC find. On
# the base-7 A0 the same route left none, so the result must still be checked
# around the touched nets against A0. Leaving the nets within 5 um of the
# guides routable gave 60 such misses, since the router moved them too, and a
# second detailed_route in the same session did not read the wires of nets
# released after the first.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 -no_pin_access]
append_env_var route_args OR_SEED -or_seed 1
held_route::route $touched $::env(OBJECTS_DIR)/6_0_eco_a0.def $route_args

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 983 "The ECO left unrouted nets."
}

# ROUTED ECO
# Fill and supplies follow in eco/b1_fill.tcl, after the route repair of
# flow/route_repair.tcl, which reads the names of the nets routed here.
write_db $::env(RESULTS_DIR)/6_0_eco.odb
set stream [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach net $touched { puts $stream [$net getName] }
close $stream
