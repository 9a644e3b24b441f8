# SRAM ROLES
# Instance paths are not fixed, so each role is found by its master and a
# word in the path. Names are sorted so that bank 0 comes first.
proc sram_role {role} {
  switch $role {
    chan_a { set master fakeram_256x64; set count 3 }
    chan_b { set master fakeram_256x64; set count 3 }
    state { set master fakeram7_256x256; set count 3 }
    totals { set master fakeram7_256x256; set count 1 }
    default { error "unknown SRAM role $role" }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${role}*" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master instances for $role, found [llength $found]"
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] { lappend insts [lindex $entry 1] }
  return $insts
}

# UNITS
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# Round down to a multiple of step, counted from origin.
proc snap_down {value step {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] [to_microns [$core xMax]] [to_microns [$core yMax]]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# CLOCK TRUNK RULE
# Incremental global routing stopped with GRT-0183 (heap underflow in the 3D
# maze) on a trunk net with the wide rule, although the full global route
# handled the rule. The rule is lifted from every net around each incremental
# route and set again after it, so that the detailed router still sees it.
proc lift_clock_rules {} {
  set lifted {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend lifted $net $rule
    $net setNonDefaultRule NULL
  }
  return $lifted
}

proc restore_clock_rules {lifted} {
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
  }
}
