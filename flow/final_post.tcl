# TIMING BY CORNER
# The final report reads the SPEF once for every corner. Each corner reads it
# again on its own here, as sign-off does, before the figures are written.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set summary [open $::env(REPORTS_DIR)/6_timing_by_corner.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s worst %.1f ps" $corner $check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  }
}
puts $summary [format "all tns setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_timing_by_corner.txt]
