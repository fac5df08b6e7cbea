# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off. Each corner reads it again on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "FINAL %s %s worst slack %.1f, tns %.1f" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  report_checks -scenes $corner -path_delay max -format end -group_path_count 10
  report_checks -scenes $corner -path_delay min -format end -group_path_count 10
}
report_checks -scenes [lindex $::env(CORNERS) 0] -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -scenes [lindex $::env(CORNERS) 1] -path_delay min -fields {fanout capacitance slew} -digits 1
