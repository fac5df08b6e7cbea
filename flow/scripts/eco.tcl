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

# setup: threshold-voltage moves only
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp

# hold: the last buffer or delay cell after the launching register, before a
# failing endpoint, becomes RVT, or else the launching register itself, so
# that no clock buffer is touched.
# RVT is barred from mapping and repair, but its buffers and delay cells are
# loaded at both corners, and the slower twin mends a few ps without a new cell.
set scene [sta::find_scene [lindex $::env(CORNERS) end]]
set margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
for {set round 0} {$round < 4 && [sta::worst_slack_scene $scene min] < $margin} {incr round} {
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    # pins from the endpoint back to the clock source
    set pins [[$path path] pins]
    if {[get_full_name [lindex $pins 0]] ne [get_full_name [$path pin]]} {
      set pins [lreverse $pins]
    }
    set pins [lrange $pins 1 end]
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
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
set changed 0
set by_repair 0
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr changed
    if {![dict exists $::by_hand [$inst getName]]} {
      incr by_repair
    }
  }
}
utl::info FLW 910 "ECO: $changed cells changed threshold voltage: $swapped swaps by the rules above, $by_repair cells by repair_timing."

report_slack after
report_checks -path_delay min -fields {slew capacitance} -digits 1 -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance} -digits 1 -group_path_count 5 -format end

# Extraction drops the router's patches from the database in memory, so the
# swaps are written out and applied to the routed database in a new session.
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
