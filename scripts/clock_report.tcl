source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] parasitics.tcl]
set source [load_parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
sta::worst_slack_cmd max

# rise arrivals at a clock pin: {clock {corner {min max}}}
proc pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $clock $corner $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $clock $corner $side]) \
          : max($time, [dict get $found $clock $corner $side])}]
      }
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  return $found
}

# whether a clock pin lies behind a clock gate, up through the tree's buffers
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# sinks by kind
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^(SDF|DFF)} { set kind flop; set pin_name CLK }
    {^ICG} { set kind gate; set pin_name CLK }
    {^fakeram} { set kind sram; set pin_name clk }
    default { continue }
  }
  set name "[$inst getName]/$pin_name"
  dict set kinds $name [list $kind [get_pins $name] [behind_gate [$inst findITerm $pin_name]]]
}

# registers on port paths: forward from the data inputs and back from the
# outputs through combinational cells, scan enable aside
proc is_sink {inst} {
  regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]
}

proc cone {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$iterm isOutputSignal]
        if {($direction eq "forward") == $output} {
          continue
        }
        if {[is_sink $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] ni {POWER GROUND} && [$other isOutputSignal] == ($direction eq "forward") \
            && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in {core_clk ring_clk scan_en} || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}
set port_registers [dict merge [cone $inputs forward] [cone $outputs backward]]

# latencies by clock, corner and kind
set table {}
dict for {name entry} $kinds {
  lassign $entry kind pin gated
  set instance [file dirname $name]
  set port [dict exists $port_registers $instance]
  dict for {clock corners} [pin_arrivals $pin] {
    dict for {corner times} $corners {
      if {![dict exists $times min] || ![dict exists $times max]} {
        continue
      }
      dict lappend table [list $clock $corner] [list $kind $port $name [dict get $times min] [dict get $times max] $gated]
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts "CLOCK source $source"
puts [format "CLOCK %-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
set clocks [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]]
foreach clock $clocks {
  foreach corner $::env(CORNERS) {
    if {![dict exists $table [list $clock $corner]]} {
      continue
    }
    set rows [dict get $table [list $clock $corner]]
    set flops [lsearch -all -inline -index 0 $rows flop]
    if {![llength $flops]} {
      puts "CLOCK $clock $corner: no register sinks among [llength $rows]"
      continue
    }
    set late {}
    set early {}
    set middle {}
    foreach row $flops {
      lappend early [lindex $row 3]
      lappend late [lindex $row 4]
      lappend middle [expr {([lindex $row 3] + [lindex $row 4]) / 2}]
    }
    set centre [mean $middle]

    # insertion delay (late arrival) and skew (latest late less earliest early) by kind
    foreach kind {flop sram gate} {
      set chosen [lsearch -all -inline -index 0 $rows $kind]
      if {![llength $chosen]} {
        continue
      }
      set kind_late {}
      set kind_early {}
      foreach row $chosen {
        lappend kind_early [lindex $row 3]
        lappend kind_late [lindex $row 4]
      }
      puts [format "CLOCK %-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind [llength $chosen] \
        [tcl::mathfunc::min {*}$kind_late] [mean $kind_late] [tcl::mathfunc::max {*}$kind_late] \
        [expr {[tcl::mathfunc::max {*}$kind_late] - [tcl::mathfunc::min {*}$kind_early]}]]
    }

    # registers behind a clock gate and the others
    foreach gated {1 0} label {gated_flop free_flop} {
      set chosen [lsearch -all -inline -index 5 $flops $gated]
      if {![llength $chosen]} {
        continue
      }
      set kind_late [lmap row $chosen {lindex $row 4}]
      set kind_early [lmap row $chosen {lindex $row 3}]
      puts [format "CLOCK %-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $label [llength $chosen] \
        [tcl::mathfunc::min {*}$kind_late] [mean $kind_late] [tcl::mathfunc::max {*}$kind_late] \
        [expr {[tcl::mathfunc::max {*}$kind_late] - [tcl::mathfunc::min {*}$kind_early]}]]
    }

    # port registers against the mean arrival of all flops
    set offsets {}
    set worst ""
    foreach row $flops {
      if {![lindex $row 1]} {
        continue
      }
      set offset [expr {([lindex $row 3] + [lindex $row 4]) / 2 - $centre}]
      lappend offsets $offset
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list [lindex $row 2] $offset]
      }
    }
    if {[llength $offsets]} {
      puts [format "CLOCK %-9s %-6s %-10s %6d mean %.1f, ports %+.1f to %+.1f, worst %s %+.1f" $clock $corner port_flops \
        [llength $offsets] $centre [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] {*}$worst]
    }
  }
}

# arrival spread of the flops, 10 ps bins, slow corner
foreach clock $clocks {
  set corner [lindex $::env(CORNERS) 0]
  if {![dict exists $table [list $clock $corner]]} {
    continue
  }
  set bins {}
  foreach row [lsearch -all -inline -index 0 [dict get $table [list $clock $corner]] flop] {
    dict incr bins [expr {int(floor([lindex $row 4] / 10.0)) * 10}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "SPREAD %-9s %-6s %5d ps %6d" $clock $corner $bin [dict get $bins $bin]]
  }
}

# slack on the same parasitics, with scan enable free as in the flow
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  puts [format "SLACK %-6s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner {*}$figures]
}
