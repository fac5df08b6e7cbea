source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "ECO %s %s %s worst slack %.1f, tns %.1f" $label $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# routed parasitics, each corner reading them on its own
define_process_corner -ext_model_index 0 X
read_extraction 5_4_eco_before
report_slack before
report_checks -path_delay min -fields {slew capacitance} -digits 1 -group_path_count 5 -format end

# placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] delay_cells.tcl]

# slews first, then hold with a margin for the change of parasitics that the
# new wires bring, then setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin 0

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before $name] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 910 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets touched, $cleared wires removed."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extraction 5_4_eco_after
report_slack after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
