# Setup census of a database, on its global routes or on a SPEF (CENSUS_SPEF), in functional mode at SS, as sign-off reads it
# (scan_en held at 0): every endpoint under zero slack, by class, with its
# worst slack, the logic depth and wire length of its worst path, and the SLVT
# share that closing the class by threshold voltage alone would take. That
# share is measured, not estimated: the class's path cells become SLVT, a
# round at a time (at most four), and the class is timed again; then they go
# back, so that each class is judged on its own, and last all classes at once.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "CENSUS FAIL: $message"
  exit 1
}
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne "WC"} {
  fail "CORNERS must be WC alone, not '$::env(CORNERS)'"
}
foreach name {CENSUS_ODB CENSUS_SDC CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
if {![file readable $::env(CENSUS_ODB)]} {
  fail "database $::env(CENSUS_ODB) is missing"
}
read_db $::env(CENSUS_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(PLATFORM_DIR)/setRC.tcl
# the port budgets count from the built tree's mean arrival, so the wires are
# estimated before the SDC picks its reference pins
source [file join [file dirname [info script]] parasitics.tcl]
set spef [expr {[info exists ::env(CENSUS_SPEF)] ? $::env(CENSUS_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "parasitics $spef are missing"
}
set parasitics [load_parasitics $spef]
if {[llength [get_nets -quiet clknet_*]]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CENSUS_SDC)
if {[llength [get_nets -quiet clknet_*]]} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "CENSUS [file tail $::env(CENSUS_ODB)], $parasitics, core_clk period [get_property [get_clocks core_clk] period] ps"

# a register's class: its instance name without bit indices and the mapped
# flop's suffix, slot and lane numbers shown as [*]
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    regsub {\[[0-9]+\]$} $name "" name
    return "port $name"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_.*$} $name "" name
  regsub {(\\?\[[0-9]+\\?\])+$} $name "" name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub -all {(u_[a-z_]+)[0-9]+\.} $name {\1*.} name
  return $name
}

proc is_data_cell {inst pin} {
  set net [[$inst findITerm [regsub {.*/} [get_full_name $pin] ""]] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {![regexp {^(SDF|DFF|ICG|HB|fakeram)} $master]}]
}

proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  return $master
}

proc cell_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# the failing endpoints' worst paths
proc failing_paths {} {
  sta::delays_invalid
  return [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

set census [dict create]
foreach path [failing_paths] {
  set class [endpoint_class [$path pin]]
  set slack [get_property $path slack]
  set p_levels 0
  set p_logic 0
  set p_wire 0.0
  set last ""
  # pins from the startpoint to the endpoint, without the clock network
  set pins [[$path path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path pin]]} {
    set pins [lreverse $pins]
  }
  set startpoint [get_full_name [get_property $path startpoint]]
  set first [lsearch -exact [lmap pin $pins { get_full_name $pin }] $startpoint]
  if {$first < 0} {
    fail "startpoint $startpoint is not on its own path"
  }
  set pins [lrange $pins $first end]
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    if {[get_property $pin direction] eq "input" && $last ne ""} {
      lassign $last lx ly
      set p_wire [expr {$p_wire + (abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
    }
    if {[get_property $pin direction] eq "output"} {
      set last [list $x $y]
      if {[is_data_cell $inst $pin]} {
        incr p_levels
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr p_logic
        }
      }
    }
  }
  if {![dict exists $census $class]} {
    dict set census $class [dict create count 0 worst 0.0 levels 0 logic 0 wire 0.0 start ""]
  }
  dict with census $class {
    incr count
    if {$slack < $worst} {
      set worst $slack
      set levels $p_levels
      set logic $p_logic
      set wire $p_wire
      set start [get_full_name [lindex $pins 0]]
    }
  }
}
set total [llength [failing_paths]]

# closing one class, or all, by threshold voltage alone
proc close_by_vt {classes} {
  set swapped [dict create]
  set worst 0.0
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set worst 0.0
    foreach path [failing_paths] {
      if {$classes ne "*" && [endpoint_class [$path pin]] ni $classes} {
        continue
      }
      set worst [expr {min($worst, [get_property $path slack])}]
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {![is_data_cell $inst $pin] || [dict exists $swapped [$inst getName]]} {
          continue
        }
        set master [twin $inst SL]
        if {$master eq ""} {
          continue
        }
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $master
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  set after 0.0
  set left 0
  foreach path [failing_paths] {
    if {$classes eq "*" || [endpoint_class [$path pin]] in $classes} {
      set after [expr {min($after, [get_property $path slack])}]
      incr left
    }
  }
  lassign [cell_count] cells slvt
  set share [expr {100.0 * $slvt / $cells}]
  # back to the database's own masters
  dict for {name master} $swapped {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  return [list [dict size $swapped] $after $left $share]
}

lassign [cell_count] cells slvt
puts [format "CENSUS cells %d, SLVT %d (%.2f%%), failing endpoints %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $total]
set out [open $::env(CENSUS_OUT) w]
puts $out "# generated by make setup-census (scripts/setup_census.tcl) from [file tail $::env(CENSUS_ODB)], $parasitics, core_clk period [get_property [get_clocks core_clk] period] ps"
puts $out "class,endpoints,worst_ps,levels,logic_levels,wire_um,worst_start,slvt_swaps,worst_after_ps,left_after,slvt_share_pct"
set classes [lsort -command {apply {{a b} {
  expr {[dict get $::census $a worst] < [dict get $::census $b worst] ? -1 : 1}
}}} [dict keys $census]]
foreach class $classes {
  lassign [close_by_vt [list $class]] swaps after left share
  dict with census $class {
    set line [format "%s,%d,%.1f,%d,%d,%.1f,%s,%d,%.1f,%d,%.2f" $class $count $worst $levels $logic $wire $start $swaps $after $left $share]
  }
  puts $out $line
  puts "CENSUS $line"
}
lassign [close_by_vt *] swaps after left share
set line [format "all,%d,,,,,,%d,%.1f,%d,%.2f" $total $swaps $after $left $share]
puts $out $line
puts "CENSUS $line"
close $out

# Given another census (CENSUS_COMPARE), the worst slack here of each of its
# classes, over every endpoint within 300 ps, so that a class that meets shows
# how much it keeps.
if {[info exists ::env(CENSUS_COMPARE)] && $::env(CENSUS_COMPARE) ne ""} {
  if {![file readable $::env(CENSUS_COMPARE)]} {
    fail "census $::env(CENSUS_COMPARE) to compare with is missing"
  }
  set worst [dict create]
  sta::delays_invalid
  foreach path [find_timing_paths -path_delay max -slack_max 300 -group_path_count 100000 -endpoint_path_count 1] {
    set class [endpoint_class [$path pin]]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  set file [open $::env(CENSUS_COMPARE)]
  while {[gets $file line] >= 0} {
    set class [lindex [split $line ,] 0]
    if {[string match #* $line] || $class in {class all}} {
      continue
    }
    if {[dict exists $worst $class]} {
      puts [format "CENSUS_COMPARE %s,%.1f" $class [dict get $worst $class]]
    } else {
      puts "CENSUS_COMPARE $class,over 300 ps"
    }
  }
  close $file
}
