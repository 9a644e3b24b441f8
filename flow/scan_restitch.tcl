# SCAN RESTITCH AFTER THE TREE
# Each chain keeps its flops, its first buffer and its last spare flop, and is
# reordered so that neighbours hang on the same leaf clock buffer. Hops
# inside a leaf cluster see almost no skew, so their shift paths meet hold
# without buffers. Clusters are walked in strips as in placement, and a
# synchronizer's two stages stay together.
set block [ord::get_db_block]
set chains_by_clock {clk {0 1 2 3 4 5 6} pclk {7}}

proc scan_load {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_order {block index} {
  set order {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set reached [scan_load $net]
    if {[llength $reached] != 1} {
      utl::error FLW 960 "chain $index reaches [llength $reached] loads after [llength $order] flops"
    }
    set item [lindex $reached 0]
    if {[string match scan_out* $item]} break
    lappend order $item
    set net [[$item findITerm QN] getNet]
  }
  return $order
}

proc leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc hop_length {order} {
  set total 0.0
  set previous {}
  foreach inst $order {
    set here [centre $inst]
    if {[llength $previous]} {
      set total [expr {$total + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $total
}

# Clusters in strips of about one cluster's pitch, east along one strip and
# west along the next, and the flops of a cluster in the strip's direction.
proc cluster_walk {clusters} {
  set xs [lmap {leaf entry} $clusters { lindex $entry 0 }]
  set ys [lmap {leaf entry} $clusters { lindex $entry 1 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set density [expr {[dict size $clusters] / ($width * $height)}]
  set strips [expr {max(2, 2 * round($height / sqrt(3.0 / $density) / 2.0))}]
  set strip_height [expr {$height / $strips}]
  set by_strip {}
  dict for {leaf entry} $clusters {
    set strip [expr {min($strips - 1, int(([lindex $entry 1] - $bottom) / $strip_height))}]
    dict lappend by_strip $strip [list [lindex $entry 0] $leaf]
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $by_strip $strip]} continue
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach cluster [lsort -real $direction -index 0 [dict get $by_strip $strip]] {
      set units [lindex [dict get $clusters [lindex $cluster 1]] 2]
      foreach unit [lsort -real $direction -index 0 $units] {
        lappend order {*}[lindex $unit 1]
      }
    }
  }
  return $order
}

set listing [open $::env(RESULTS_DIR)/4_1_scan_chains.txt w]
set before 0.0
set after 0.0
set same_before 0
set same_after 0
dict for {clock indices} $chains_by_clock {
  foreach index $indices {
    set old [chain_order $block $index]
    set before [expr {$before + [hop_length $old]}]

    # UNITS
    # The last flop is the chain's spare and stays last. A first stage and
    # its second stage travel as one unit.
    set last [lindex $old end]
    set units {}
    set skip {}
    foreach inst [lrange $old 0 end-1] {
      if {[dict exists $skip [$inst getName]]} continue
      set members [list $inst]
      if {[string match {*_sync.stage1*} [$inst getName]]} {
        set next [lindex $old [expr {[lsearch -exact $old $inst] + 1}]]
        if {$next eq $last || $next eq ""} {
          utl::error FLW 961 "synchronizer stage [$inst getName] has no second stage in chain $index"
        }
        lappend members $next
        dict set skip [$next getName] 1
      }
      lappend units $members
    }

    # CLUSTERS
    set clusters {}
    foreach members $units {
      set leaf [leaf_of [lindex $members 0]]
      lassign [centre [lindex $members 0]] x y
      dict lappend grouped $leaf [list $x $members]
      dict lappend xs_of $leaf $x
      dict lappend ys_of $leaf $y
    }
    dict for {leaf entries} $grouped {
      set xs [dict get $xs_of $leaf]
      set ys [dict get $ys_of $leaf]
      dict set clusters $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $entries]
    }
    unset grouped xs_of ys_of
    set new [cluster_walk $clusters]
    lappend new $last
    if {[llength $new] != [llength $old]} {
      utl::error FLW 962 "chain $index has [llength $new] flops after restitching, [llength $old] before"
    }
    set after [expr {$after + [hop_length $new]}]

    # RECONNECT
    # Each scan input moves to the QN net of the flop before it, and the
    # first to the net that fed the old first flop. A buffer that fed only
    # scan inputs and now drives nothing is removed.
    set head [[[lindex $old 0] findITerm SI] getNet]
    foreach inst $new {
      set pin [$inst findITerm SI]
      set net [$pin getNet]
      if {$net ne "NULL"} {
        $pin disconnect
        set driver [$net getFirstOutput]
        if {$net ne $head && $driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
            && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          set buffer [$driver getInst]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
      }
    }
    set net $head
    set previous_leaf ""
    foreach inst $new {
      [$inst findITerm SI] connect $net
      set leaf [leaf_of $inst]
      if {$leaf eq $previous_leaf} { incr same_after }
      set previous_leaf $leaf
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
        $output connect $net
      }
      puts $listing "$index $clock [$inst getName]"
    }
    set previous_leaf ""
    foreach inst $old {
      set leaf [leaf_of $inst]
      if {$leaf eq $previous_leaf} { incr same_before }
      set previous_leaf $leaf
    }

    # The spare's QN still feeds the scan_out buffer, which the walk checks.
    if {[chain_order $block $index] ne $new} {
      utl::error FLW 963 "chain $index does not follow its new order"
    }
  }
}
close $listing
utl::info FLW 964 [format "Scan restitched by leaf cluster: %.0f um between flops (%.0f before), %d hops within a leaf (%d before)." \
  $after $before $same_after $same_before]
