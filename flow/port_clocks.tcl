# PORT REGISTER CLOCKS
# The port budgets count from the mean clock arrival of the clk registers, and
# every register on a port path must be clocked within 5% of the period of
# that mean. The scan chains end on spare flops, which sit on whatever leaf was
# near them (70.5 ps from the mean in run base-4). Each port register that is
# more than 35 ps off is moved to a nearby net of its own clock gate's tree,
# leaf or trunk, whose sinks are clocked within 25 ps of the mean. Arrivals
# are the late ones at SS, 5% derate included, so 35 ps here is about 33 ps
# of the 45 ps that the specification allows.
set port_clock_limit 35.0
set port_clock_target 25.0
set port_clock_reach 40.0
set ::port_clock_nets {}

# The clock gate above a tree net, or none.
proc tree_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival of every clk register.
set arrival {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict set arrival [$iterm getInst] [get_property $pin arrival_max_rise]
}
set values [dict values $arrival]
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]

# Every net of the clk tree below the root, with the mean arrival and the
# places of its sinks.
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks {}
  set places {}
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend sinks [get_property $pin arrival_max_rise]
    lappend places [centre $inst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  if {![llength $sinks] || [llength [$net getBTerms]]} continue
  dict set tree_nets [$net getName] [list [expr {[::tcl::mathop::+ {*}$sinks] / double([llength $sinks])}] \
    [tree_gate $net] $places]
}

# Port registers: reached from a data input, or reaching an output, through
# logic only. The scan enable, test mode and resets stand still in functional
# mode.
proc port_cone {net forward {depth 24}} {
  set found {}
  if {$depth == 0} { return $found }
  if {$forward} {
    set next [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
  } else {
    set driver [$net getFirstOutput]
    set next [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
  }
  foreach inst $next {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend found $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      lappend found {*}[port_cone [$iterm getNet] $forward [expr {$depth - 1}]]
    }
  }
  return $found
}

set port_registers {}
foreach port [$block getBTerms] {
  if {[$port getName] in {clk pclk scan_en test_mode rst_n presetn} || [$port getNet] eq "NULL"} continue
  foreach inst [port_cone [$port getNet] [expr {[$port getIoType] eq "INPUT"}]] {
    if {[dict exists $arrival $inst]} { dict set port_registers $inst 1 }
  }
}

set moved 0
foreach inst [dict keys $port_registers] {
  set offset [expr {[dict get $arrival $inst] - $mean}]
  if {abs($offset) <= $port_clock_limit} continue
  set pin [$inst findITerm CLK]
  set old [$pin getNet]
  set gate [tree_gate $old]
  lassign [centre $inst] x y

  set best {}
  dict for {name entry} $tree_nets {
    lassign $entry net_mean net_gate places
    if {$net_gate ne $gate || $name eq [$old getName]} continue
    set miss [expr {abs($net_mean - $mean)}]
    if {$miss > $port_clock_target} continue
    set distance [tcl::mathfunc::min {*}[lmap place $places {
      expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}
    }]]
    set distance [to_microns $distance]
    if {$distance > $port_clock_reach} continue
    set cost [expr {$miss + 0.3 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $name $net_mean $distance] }
  }
  if {![llength $best]} {
    utl::warn FLW 956 [format "Port register %s is %.1f ps from the mean and has no tree net within %.0f ps of it and %.0f um." \
      [$inst getName] $offset $port_clock_target $port_clock_reach]
    continue
  }
  lassign $best cost name net_mean distance
  set new [$block findNet $name]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $new setDoNotTouch 0
  $pin disconnect
  $pin connect $new
  $old setDoNotTouch $held
  $new setDoNotTouch $held
  lappend ::port_clock_nets $old $new
  utl::info FLW 957 [format "Port register %s moved from %s (%.1f ps from the mean) to %s (sinks %.1f ps from it, %.0f um away)." \
    [$inst getName] [$old getName] $offset $name [expr {$net_mean - $mean}] $distance]
  incr moved
}
utl::info FLW 958 [format "Clock mean %.1f ps at SS; %d port registers checked, %d moved." $mean [dict size $port_registers] $moved]
