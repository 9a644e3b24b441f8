# CLOCK TREE BALANCE
# The tree builder balances gated and free branches against its own wire
# model, and on the first routed runs the register arrivals spread over
# about 95 ps at SS before routing and 133 ps after. Here each branch of the
# built tree that arrives earlier than its siblings gets a chain of small
# buffers at its input, bottom-up, so that every branch of a node ends at the
# latest sibling's arrival. Arrivals are the late ones at the slow corner
# with the parasitics loaded at the time of the call.

# The tree below a net: clock cells on it, each with its own output net.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend children [list $iterm [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $iterm [[$inst findITerm GCLK] getNet]]
    }
  }
  return $children
}

# Latest sink arrival below a net, after the pads already planned below it.
proc subtree_late {net arrivals pads_var} {
  upvar 1 $pads_var pads
  set late {}
  foreach iterm [$net getITerms] {
    set key [$iterm getId]
    if {[dict exists $arrivals $key]} {
      lappend late [dict get $arrivals $key]
    }
  }
  set branches {}
  foreach child [tree_children $net] {
    lassign $child input output
    if {$output eq "NULL"} continue
    set value [subtree_late $output $arrivals pads]
    if {$value ne ""} {
      lappend branches [list $input $value]
    }
  }
  if {![llength $branches] && ![llength $late]} {
    return ""
  }
  set latest [tcl::mathfunc::max {*}[concat $late [lmap branch $branches { lindex $branch 1 }]]]
  foreach branch $branches {
    lassign $branch input value
    set short [expr {$latest - $value}]
    if {$short > $::clock_pad_tolerance} {
      dict set pads [$input getId] [list $input $short]
    }
  }
  return $latest
}

proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] { get_property $c name }] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set arrivals [$iterm getId] $arrival
  }
  return $arrivals
}

proc arrival_spread {clock} {
  set values [dict values [clock_sink_arrivals $clock]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A chain of pad buffers ahead of one tree input, placed at the input.
proc pad_input {block iterm count master name} {
  set parent [$iterm getNet]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  $iterm disconnect
  set net $parent
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# A branch that is short by less than a pad gets its first buffer one size
# smaller, down to BUFx8, which keeps the slew of a full leaf within limits.
set ::clock_buffer_sizes {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8}

proc slow_down {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} {
    return 0
  }
  set position [lsearch -exact $::clock_buffer_sizes $size]
  if {$position < 0 || $position == [llength $::clock_buffer_sizes] - 1} {
    return 0
  }
  set smaller [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr {$position + 1}]]$suffix]
  if {$smaller eq "NULL"} {
    return 0
  }
  $inst swapMaster $smaller
  return 1
}

# Short of each leaf against the latest sink of the clock, keyed by the
# leaf driver's clock input. The tree passes leave a few ps at every level,
# which add up over nine levels, so the last passes pad leaves directly.
proc leaf_shorts {arrivals} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set block [ord::get_db_block]
  set leaves {}
  dict for {id arrival} $arrivals {
    set driver [[[odb::dbITerm_getITerm $block $id] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} continue
    set key [$input getId]
    if {![dict exists $leaves $key] || [lindex [dict get $leaves $key] 1] < $arrival} {
      dict set leaves $key [list $input $arrival]
    }
  }
  set shorts {}
  dict for {key entry} $leaves {
    lassign $entry input arrival
    if {$latest - $arrival > $::clock_pad_tolerance} {
      dict set shorts $key [list $input [expr {$latest - $arrival}]]
    }
  }
  return $shorts
}

# Edits are made between the two scripts given, which open and close an
# incremental route at global route, and legalize and estimate again at the
# tree. The first pass assumes a slow pad, so that no branch overshoots.
# Later passes use the median delay of the pads placed so far.
proc balance_clock {clock port master tag before_edit after_edit} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  lassign [arrival_spread $clock] early late
  utl::info FLW 970 [format "Clock %s before balancing: sinks from %.1f to %.1f ps." $clock $early $late]
  set step 30.0
  set added 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set arrivals [clock_sink_arrivals $clock]
    set pads {}
    if {$pass <= 4} {
      subtree_late $root $arrivals pads
    } else {
      set pads [leaf_shorts $arrivals]
    }
    if {![dict size $pads]} {
      if {$pass >= 5} break
      set pass 4
      continue
    }
    uplevel #0 $before_edit
    set chains {}
    set resized 0
    dict for {id entry} $pads {
      lassign $entry iterm short
      set count [expr {int($short / $step + 0.25)}]
      if {$count < 1} {
        incr resized [slow_down [$iterm getInst]]
        continue
      }
      set name clock_pad_${tag}_${clock}_${pass}_$id
      pad_input $block $iterm $count $master $name
      lappend chains [list $name $count]
      incr added $count
    }
    uplevel #0 $after_edit
    if {![llength $chains] && !$resized} {
      if {$pass >= 5} break
      set pass 4
      continue
    }
    set delays {}
    foreach chain $chains {
      lassign $chain name count
      set first [get_property [get_pins ${name}_0/A] arrival_max_rise]
      set last [get_property [get_pins ${name}_[expr {$count - 1}]/Y] arrival_max_rise]
      lappend delays [expr {($last - $first) / $count}]
    }
    if {[llength $delays]} {
      set step [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }
    lassign [arrival_spread $clock] early late
    utl::info FLW 971 [format "Clock %s pass %d: %d branches padded, %d slowed, %.1f ps a pad, sinks from %.1f to %.1f ps." \
      $clock $pass [llength $chains] $resized $step $early $late]
  }
  utl::info FLW 972 "Clock $clock: $added pad buffers."
}
