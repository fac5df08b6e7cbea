# parasitics of a report: extracted if a SPEF is given, each corner reading it
# on its own, else the global routes' estimate, else the placement estimate
# with the tree's wire layer; returns what was used
proc load_parasitics {spef} {
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return "extracted [file tail $spef]"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route estimate"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate"
}
