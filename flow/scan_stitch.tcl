source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set suffix [regsub {^TAPCELL} $::env(TAP_CELL_NAME) {}]
set port_buffer [[ord::get_db] findMaster BUFx2$suffix]
set chains_by_clock {clk {0 1 2 3 4 5 6} pclk {7}}

# CLOCK OF A FLOP
# Before the tree a clock pin hangs on its port, or on a clock gate whose
# CLK does.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SCAN FLOPS BY CLOCK
# The swapped flops and the spare flops. Each synchronizer's first stage is
# kept in front of its second stage, so that no chain ends on a first stage
# and the first stage drives nothing but the second.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked by '$clock', not by clk or pclk"
  }
  dict set flops [$inst getName] [list $inst $clock]
}

# The second stage is the flop whose D the first stage drives, through the
# inverter that the QN output may need.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
        if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

set units {}
set paired {}
dict for {name entry} $flops {
  lassign $entry inst clock
  if {![string match {*_sync.stage1*} $name]} continue
  set second [second_stage $inst]
  if {$second eq "NULL" || [lindex [dict get $flops [$second getName]] 1] ne $clock} {
    utl::error FLW 921 "synchronizer stage $name has no second stage on $clock"
  }
  dict lappend units $clock [list {*}[centre $inst] [list $inst $second]]
  dict set paired $name 1
  dict set paired [$second getName] 1
}
dict for {name entry} $flops {
  lassign $entry inst clock
  if {[dict exists $paired $name]} continue
  dict lappend units $clock [list {*}[centre $inst] [list $inst]]
}

# ORDER
# A band of the core is walked in an even number of strips, east along one
# and west along the next, so that a chain starts and ends at the west edge
# beside the scan pins. The strip height that gives the shortest hops for
# the band's density of flops is about sqrt(3 / density).
proc snake {units} {
  set ys [lmap unit $units { lindex $unit 1 }]
  set xs [lmap unit $units { lindex $unit 0 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set density [expr {[llength $units] / ($width * $height)}]
  set strips [expr {max(2, 2 * round($height / sqrt(3.0 / $density) / 2.0))}]
  set strip_height [expr {$height / $strips}]
  set by_strip {}
  foreach unit $units {
    set strip [expr {min($strips - 1, int(([lindex $unit 1] - $bottom) / $strip_height))}]
    dict lappend by_strip $strip $unit
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $by_strip $strip]} continue
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real $direction -index 0 [dict get $by_strip $strip]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# Each chain ends on the spare flop nearest its west end, which may come
# from a neighbouring band. The spare's D is tied low, so scan_out is known
# from the first functional clock edge after reset.
proc end_on_spares {orders} {
  set ends {}
  foreach index [dict keys $orders] {
    lassign [centre [lindex [dict get $orders $index] end]] end_x end_y
    set nearest {}
    dict for {other order} $orders {
      foreach inst $order {
        if {![string match spare_* [$inst getName]] || [dict exists $ends $inst]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst $other] }
      }
    }
    if {![llength $nearest]} {
      utl::error FLW 924 "no spare flop left to end chain $index on"
    }
    lassign $nearest distance spare other
    set order [dict get $orders $other]
    set position [lsearch -exact $order $spare]
    dict set orders $other [lreplace $order $position $position]
    dict set orders $index [concat [dict get $orders $index] [list $spare]]
    dict set ends $spare 1
  }
  return $orders
}

# Bands of equal flop count, south to north.
proc bands {units count} {
  set sorted [lsort -real -index 1 $units]
  set total 0
  foreach unit $sorted { incr total [llength [lindex $unit 2]] }
  set result {}
  set band {}
  set done 0
  foreach unit $sorted {
    lappend band $unit
    incr done [llength [lindex $unit 2]]
    if {$done >= $total * ([llength $result] + 1) / double($count) && [llength $result] < $count - 1} {
      lappend result $band
      set band {}
    }
  }
  lappend result $band
  return $result
}

# SCAN ENABLE
# The swap put every SE on scan_en, and the port buffer has taken them since.
# The spare flops join the same net.
set enable_nets {}
dict for {name entry} $flops {
  set net [[[lindex $entry 0] findITerm SE] getNet]
  if {$net ne "NULL"} { dict incr enable_nets [$net getName] }
}
set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_nets] 0]]
dict for {name entry} $flops {
  set pin [[lindex $entry 0] findITerm SE]
  if {[$pin getNet] ne $enable_net} {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $enable_net
  }
}

# PORT BUFFERS
# Each scan pin gets a buffer beside it. scan_out loses the tie that the RTL
# left on it.
proc pin_buffer {block master name port_name} {
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[$core xMin] + [to_dbu 1.0]}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drop_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    $iterm disconnect
    if {[llength [lmap pin [$inst getITerms] { if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} { set pin } else continue }]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# STITCH
set listing [open $::env(RESULTS_DIR)/3_3_scan_chains.txt w]
set lengths {}
set hops 0.0
dict for {clock indices} $chains_by_clock {
  set orders {}
  foreach index $indices group [bands [dict get $units $clock] [llength $indices]] {
    dict set orders $index [snake $group]
  }
  set orders [end_on_spares $orders]
  foreach index $indices {
    set order [dict get $orders $index]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_buffer [pin_buffer $block $port_buffer scan_in_buffer_$index "scan_in\[$index\]"]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block scan_chain_${index}_in]
    [$in_buffer findITerm Y] connect $net

    set previous {}
    foreach inst $order {
      set scan_in_pin [$inst findITerm SI]
      if {[$scan_in_pin getNet] ne "NULL"} { $scan_in_pin disconnect }
      $scan_in_pin connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
        $output connect $net
      }
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign [centre $inst] x1 y1
        set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous [centre $inst]
      puts $listing "$index $clock [$inst getName]"
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    drop_ties $out_net
    set out_buffer [pin_buffer $block $port_buffer scan_out_buffer_$index "scan_out\[$index\]"]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    dict set lengths $index [llength $order]
  }
}
close $listing
global_connect

# Every scan flop must be in exactly one chain.
set stitched [tcl::mathop::+ {*}[dict values $lengths]]
if {$stitched != [dict size $flops]} {
  utl::error FLW 922 "stitched $stitched of [dict size $flops] scan flops"
}
utl::info FLW 923 [format "Scan chains: %s; %d flops, %.0f um between flops." \
  [join [lmap {index length} $lengths { format "%d:%d" $index $length }] " "] $stitched $hops]
