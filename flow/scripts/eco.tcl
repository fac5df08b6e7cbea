source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# After many swapMaster calls the timer's worst slack lags the paths (seen
# on release 1.0's routed database: -574 ps against -12.9 ps from its paths
# and from a new session), so delays are computed again before any slack is read.
proc report_slack {label} {
  sta::delays_invalid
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

# routed parasitics, each corner reading them on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_slack before
report_checks -path_delay min -fields {slew capacitance} -digits 1 -group_path_count 5 -format end

# Every change here is a swap to the same cell in another threshold voltage,
# which keeps the footprint, the pins and so every routed wire. Buffers would
# need the router again, and on this block an incremental route after repair
# rerouted every net.
set footprint [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set footprint [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$other]] < [llength $::env(CORNERS)]} {
    return ""
  }
  return $master
}

proc swap {inst flavour reason} {
  set master [twin $inst $flavour]
  if {$master eq ""} {
    return 0
  }
  set from [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "swap of [$inst getName] to [$master getName] failed"
  }
  utl::info FLW 911 "ECO: [$inst getName] $from -> [$master getName] ($reason)."
  dict set ::by_hand [$inst getName] 1
  return 1
}

# the output pins of a path's cells with their database instances, from the
# endpoint back to the start; ports and input pins are left out
proc path_outputs {path} {
  set pins [[$path path] pins]
  if {[get_full_name [lindex $pins 0]] ne [get_full_name [$path pin]]} {
    set pins [lreverse $pins]
  }
  set outputs {}
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend outputs [list $pin [sta::sta_to_db_inst $cell]]
  }
  return $outputs
}

# the cells that drive a pin's net become SLVT
proc swap_drivers {pin reason} {
  set count 0
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr count [swap [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL $reason]
  }
  return $count
}

# slews: the driver of each net over its limit becomes SLVT
set swapped 0
set ::by_hand [dict create]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  incr swapped [swap_drivers $pin "slew at $pin_name"]
}

# clock pins: the sign-off limit is 60 ps at TT, which these leaf buffers
# reach at about 80 ps at SS, so the driver of a leaf net over that becomes SLVT
foreach pin [get_pins -quiet */CLK] {
  if {![regexp {^SDF} [get_property [get_cells -of_objects $pin] ref_name]] ||
      [get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_SS)} {
    continue
  }
  incr swapped [swap_drivers $pin "clock slew at [get_full_name $pin]"]
}

# A hold cell on a setup path takes the next faster threshold voltage only
# while everything behind it keeps the hold margin at FF. The input captures
# need their hold cells at FF, where an HB4xp67 gives about 20 ps, but at SS
# the same RVT cell takes about 110 ps of the port budget (release 1.3's first
# routed run: two of them on mv0_match[97], +6.4 ps).
proc faster_hold_cell {inst output reason} {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(R|L)$} [$master getName] -> flavour] ||
      ![swap $inst [dict get {R L L SL} $flavour] $reason]} {
    return 0
  }
  sta::delays_invalid
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || $slack < $::env(ECO_HOLD_MARGIN)} {
    $inst swapMaster $master
    dict unset ::by_hand [$inst getName]
    utl::info FLW 912 "ECO: [$inst getName] back to [$master getName] (hold [format %.1f $slack] ps behind it)."
    return 0
  }
  return 1
}

# setup: the data cells of each path under the margin that the leakage
# recovery below keeps become SLVT, a round at a time. repair_timing's own
# threshold-voltage move stopped this stage with signal 11 in the global
# router's callback (GlobalRouter::addDirtyNet from dbInst::swapMaster) on
# pass_9's routed database, while the same swap made here passed.
for {set round 0} {$round < 4} {incr round} {
  sta::delays_invalid
  set moved 0
  set hold_cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    foreach output [path_outputs $path] {
      lassign $output pin inst
      set net [[$inst findITerm [regsub {.*/} [get_full_name $pin] ""]] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        dict set hold_cells [$inst getName] [list $inst $pin "setup at [get_full_name [$path pin]]"]
        continue
      }
      incr moved [swap $inst SL "setup at [get_full_name [$path pin]]"]
    }
  }
  # after the walk, since timing again invalidates the paths
  dict for {name cell} $hold_cells {
    incr moved [faster_hold_cell {*}$cell]
  }
  incr swapped $moved
  if {$moved == 0} {
    break
  }
}

# hold: the last buffer or delay cell after the launching register, before a
# failing endpoint, becomes RVT, or else the launching register itself, so
# that no clock buffer is touched.
# RVT is barred from mapping and repair, but its buffers and delay cells are
# loaded at both corners, and the slower twin mends a few ps without a new cell.
set scene [sta::find_scene [lindex $::env(CORNERS) end]]
set margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
for {set round 0} {$round < 4 && [sta::worst_slack_scene $scene min] < $margin} {incr round} {
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    # cells from the endpoint back to the clock source
    foreach output [path_outputs $path] {
      lassign $output pin inst
      if {[regexp {^(DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
        break
      }
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        incr swapped [swap $inst R "hold at [get_full_name [$path pin]], no buffer on the path"]
        break
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[swap $inst R "hold at [get_full_name [$path pin]]"]} {
        incr swapped
        break
      }
    }
  }
}

# leakage: SLVT cells that the routed slack no longer needs go back to LVT.
# Rounds go from the most setup slack down to the margin; a round's swaps are
# undone on every path that it took below the margin, and on every net whose
# slew it took over the limit.
proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_instance {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc recovery_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_SL [$master getName]] ||
        [dict exists $::by_hand [$inst getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend candidates $inst
    }
  }
  return $candidates
}

set slow [sta::find_scene [lindex $::env(CORNERS) 0]]
set recover_margin $::env(ECO_RECOVER_MARGIN)
set slvt_before [llength [recovery_candidates]]
set recovered 0
foreach threshold [list 300 150 100 70 $recover_margin] {
  if {$threshold < $recover_margin} {
    continue
  }
  set round {}
  sta::delays_invalid
  foreach inst [recovery_candidates] {
    if {[setup_slack $inst] > $threshold && [swap $inst L "recovery above $threshold ps"]} {
      lappend round $inst
    }
  }
  set round_names [dict create]
  foreach inst $round {
    dict set round_names [$inst getName] 1
  }
  set undone 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set back {}
    sta::delays_invalid
    foreach path [find_timing_paths -path_delay max -slack_max $recover_margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        set cell [pin_instance [get_full_name $pin]]
        if {[dict exists $round_names $cell]} {
          dict set back $cell 1
        }
      }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] -filter "direction == output"] {
        set cell [pin_instance [get_full_name $driver]]
        if {[dict exists $round_names $cell]} {
          dict set back $cell 1
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    if {$pass == 7} {
      set back $round_names
    }
    foreach name [dict keys $back] {
      set inst [$block findInst $name]
      if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        swap $inst SL "recovery undone"
        incr undone
      }
    }
  }
  incr recovered [expr {[llength $round] - $undone}]
  utl::info FLW 913 [format "ECO: recovery above %s ps: %d cells to LVT, %d undone, setup %.1f ps." \
    $threshold [llength $round] $undone [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
}
utl::info FLW 914 "ECO: $recovered of $slvt_before SLVT logic cells went back to LVT."

# no cell may have moved or changed its width
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprint $name] ||
      [dict get $footprint $name] ne [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]} {
    error "ECO: $name is new, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $footprint]} {
  error "ECO: cells were removed"
}

report_slack after
report_checks -path_delay min -fields {slew capacitance} -digits 1 -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance} -digits 1 -group_path_count 5 -format end

# Extraction drops the router's patches from the database in memory, so the
# swaps are written out and applied to the routed database in a new session.
set changed 0
set by_repair 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $file [list [$inst getName] $master]
    incr changed
    if {![dict exists $::by_hand [$inst getName]]} {
      incr by_repair
    }
  }
}
close $file
utl::info FLW 910 "ECO: $changed cells changed threshold voltage: $swapped swaps by the rules above, $recovered by leakage recovery, $by_repair cells by repair_timing."
