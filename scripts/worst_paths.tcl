source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count 1
set started [clock milliseconds]

proc fail {message} {
  puts "PATHS FAIL: $message"
  exit 1
}

# One corner to a session, because with several loaded the fast corner's
# delays come out wrong.
if {[llength $::env(CORNERS)] != 1 || ![dict exists {WC SS BC FF} $::env(CORNERS)]} {
  fail "CORNERS must name exactly one of WC and BC, not '$::env(CORNERS)'"
}
set process_corner [dict get {WC SS BC FF} $::env(CORNERS)]
set side [dict get {SS max FF min} $process_corner]
set check [dict get {max setup min hold} $side]
set mode $::env(PATHS_MODE)
set label "$mode $process_corner"

# inputs
foreach {name what} {PATHS_ODB database PATHS_SDC SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$label: no $what given ($name)"
  }
  if {![file readable $::env($name)]} {
    fail "$label: $what $::env($name) is missing"
  }
}
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "$label: SPEF $spef is missing"
}
file mkdir $::env(PATHS_OUT)
set stem [file join $::env(PATHS_OUT) [string tolower "${mode}_$process_corner"]]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  fail "$label: the libraries' time unit is [sta::unit_scale time] s, not 1 ps"
}

# The sign-off reader takes the SPEF's own divider, and reads the file before
# the SDC, so that the port budgets' reference pins are picked on extracted
# wires, and again after it.
proc read_extracted {spef} {
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    fail "$::label: SPEF [file tail $spef] could not be read: $message"
  }
  sta::set_path_divider /
}
if {$spef ne ""} {
  read_extracted $spef
}

# constraints as the sign-off reads them, scan_en held by the mode's SDC
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {$spef ne ""} {
  read_extracted $spef
  set source "parasitics from [file tail $spef]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] parasitics.tcl]
  set source "estimated parasitics ([load_parasitics {}], not extracted)"
}

# drivers without parasitics, those of nets without loads (the clock tree's
# dummy loads) aside
report_parasitic_annotation -report_unannotated > $stem.annotation
set file [open $stem.annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  fail "$label: no count of unannotated drivers in [file tail $stem.annotation]"
}
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "$label: [file tail $stem.annotation] names $name, which is no pin or port"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {$spef ne "" && [llength $unannotated]} {
  fail "$label: [llength $unannotated] loaded nets have no parasitics in [file tail $spef], such as [lrange $unannotated 0 2]"
}

# The worst five of every path group, sorted, so the first five are the
# block's worst whatever their group.
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full -fields {input_pin net} -digits 1 > $stem.rpt

# report lines, in ps
set number {-?\d+\.\d}
set file [open $stem.rpt]
set lines [split [read $file] "\n"]
close $file

set paths {}
set path ""
set phase ""
set previous ""
set line_number 0
set pending ""
foreach line $lines {
  set line [string trimright $line]
  incr line_number
  set where "[file tail $stem.rpt] line $line_number"

  # header
  if {$pending ne ""} {
    if {![regexp {^\s+\((.*)\)$} $line -> detail]} {
      fail "$label: $where: no description after the $pending line: '$line'"
    }
    dict set path ${pending}_kind $detail
    set pending ""
    continue
  }
  if {[regexp {^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$} $line -> key name detail]} {
    set key [string tolower $key]
    if {$key eq "startpoint"} {
      if {$path ne ""} {
        fail "$label: $where: a path starts before the last one ended"
      }
      set path [dict create stages {} launch "" capture "" crpr 0.0 external "" limit "" \
        arrival "" required "" group "" type "" kind ""]
      set phase header
    } elseif {$path eq ""} {
      fail "$label: $where: an endpoint without a startpoint"
    }
    dict set path $key $name
    if {$detail eq ""} {
      set pending $key
    } else {
      dict set path ${key}_kind $detail
    }
    continue
  }
  if {$path eq ""} {
    if {[regexp {^\s*$} $line] || [regexp {^\[WARNING [A-Z]+-\d+\]} $line]} {
      continue
    }
    if {[string match "No paths found*" $line]} {
      fail "$label: the $check report found no paths"
    }
    fail "$label: $where: unparsed line outside a path: '$line'"
  }
  if {[regexp {^Path Group: (.+)$} $line -> group]} {
    dict set path group $group
    continue
  }
  if {[regexp {^Path Type: (max|min)$} $line -> type]} {
    if {$type ne $side} {
      fail "$label: $where: a $type path in the $side report"
    }
    dict set path type $type
    continue
  }
  if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]} {
    continue
  }

  # timed lines: an increment, a time and what they are
  if {![regexp "^\\s*($number)?\\s*($number)\\s+(\\S.*)$" $line -> delay time text]} {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
      set previous_net $net
      continue
    }
    fail "$label: $where: unparsed path line: '$line'"
  }
  if {$delay ne "" && $phase in {launch capture} && abs($last_time + $delay - $time) > 0.15} {
    fail "$label: $where: $last_time + $delay is not $time"
  }
  if {$phase eq "header"} {
    set phase launch
    set last_time 0.0
    set previous ""
    set previous_net ""
  }
  if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text]} {
    set last_time $time
    continue
  }
  if {[regexp {^clock network delay \((propagated|ideal)\)$} $text]} {
    dict set path [expr {$phase eq "launch" ? "launch" : "capture"}] $delay
    set last_time $time
    continue
  }
  if {[regexp {^(?:[\^v] )?(input|output) external delay$} $text -> direction]} {
    dict set path external "$direction $delay"
    set last_time $time
    continue
  }
  if {$text eq "clock reconvergence pessimism"} {
    dict set path crpr $delay
    set last_time $time
    continue
  }
  if {$text eq "clock uncertainty"} {
    set last_time $time
    continue
  }
  if {[regexp {^(max_delay|min_delay)$} $text -> limit]} {
    dict set path limit $limit
    set last_time $time
    continue
  }
  if {[regexp {^library (setup|hold|recovery|removal) time$} $text -> kind]} {
    dict set path kind $kind
    set last_time $time
    continue
  }
  if {[regexp {^clock gating (setup|hold) time$} $text -> kind]} {
    dict set path kind "gating $kind"
    set last_time $time
    continue
  }
  if {$text eq "data arrival time"} {
    if {$phase eq "launch"} {
      if {abs($time - $last_time) > 0.15} {
        fail "$label: $where: arrival $time is not the last pin's $last_time"
      }
      dict set path arrival $time
      set phase capture
      set last_time 0.0
    }
    continue
  }
  if {$text eq "data required time"} {
    if {$phase eq "capture"} {
      dict set path required $time
      set phase summary
    }
    continue
  }
  if {[regexp {^slack \((MET|VIOLATED)\)$} $text]} {
    foreach key {startpoint_kind endpoint_kind group type arrival required} {
      if {[dict get $path $key] eq ""} {
        fail "$label: $where: the path to [dict get $path endpoint] has no $key"
      }
    }
    set arrival [dict get $path arrival]
    set required [dict get $path required]
    set expected [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    if {abs($expected - $time) > 0.15} {
      fail "$label: $where: slack $time is not $expected from the required and arrival times"
    }
    dict set path slack $time
    lappend paths $path
    set path ""
    set phase ""
    continue
  }

  # pins: an output's increment is its cell's arc, an input's is its wire
  if {![regexp {^([\^v]) (\S+) \((\S+)\)$} $text -> edge pin cell]} {
    fail "$label: $where: unparsed path line: '$line'"
  }
  set last_time $time
  if {$phase ne "launch"} {
    continue
  }
  set instance [file dirname $pin]
  if {$cell eq "in"} {
    dict lappend path stages [list $delay "port ``$pin``"]
  } elseif {$previous ne "" && $cell ne "out" && $instance eq [file dirname $previous]} {
    dict lappend path stages [list $delay "``$instance`` $cell"]
  } elseif {$previous ne ""} {
    set net [expr {$previous_net ne "" ? $previous_net : $pin}]
    dict lappend path stages [list $delay "net ``$net``"]
  }
  set previous $pin
}
if {$path ne ""} {
  fail "$label: [file tail $stem.rpt] ends inside the path to [dict get $path endpoint]"
}
if {![llength $paths]} {
  fail "$label: the $check report holds no path"
}
set worst [lrange [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] 0 4]

# table
proc point {path key} {
  set text "``[dict get $path $key]``"
  if {[regexp {^(input|output) port} [dict get $path ${key}_kind] -> direction]} {
    append text " ($direction"
    if {[dict get $path external] ne ""} {
      append text ", [lindex [dict get $path external] 1] external"
    }
    append text ")"
  }
  return $text
}

set table [open $stem.rst w]
set database [file tail $::env(PATHS_ODB)]
puts $table ".. list-table:: Worst $check paths, $mode mode at $process_corner, $database with $source"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {"Slack (ps)" "Check" "Startpoint" "Endpoint" "Largest stages (ps)" "Clock (ps)"} {
  puts $table [expr {$heading eq "Slack (ps)" ? "   * - $heading" : "     - $heading"}]
}
foreach entry $worst {
  set path [lindex $entry 0]
  set capture_clock [lindex [regexp -inline {clocked by (\S+)} [dict get $path endpoint_kind]] 1]
  set launch_clock [lindex [regexp -inline {clocked by (\S+)} [dict get $path startpoint_kind]] 1]
  set kind [expr {[dict get $path kind] ne "" ? [dict get $path kind] : "output"}]
  if {[dict get $path limit] ne ""} {
    set kind "[dict get $path limit] $launch_clock to $capture_clock"
  } else {
    append kind " $capture_clock"
  }

  # skew as it moves the slack, the pessimism removal credited
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  set items [dict get $path stages]
  if {$launch ne "" && $capture ne ""} {
    set crpr [dict get $path crpr]
    set skew [expr {$side eq "max" ? $capture + $crpr - $launch : $launch - $capture - $crpr}]
    set clock [format "skew %+.1f (launch %.1f, capture %.1f, CRPR %.1f)" $skew $launch $capture $crpr]
    if {$skew < 0} {
      lappend items [list [expr {-$skew}] [format "clock skew %+.1f" $skew]]
    }
  } else {
    set clock "latency ignored"
  }
  set largest [lrange [lsort -real -decreasing -index 0 $items] 0 2]
  set stages [join [lmap item $largest {
    expr {[string match "clock skew*" [lindex $item 1]] ? [lindex $item 1] : "[lindex $item 1] [lindex $item 0]"}
  }] ", "]

  puts $table [format "   * - %.1f" [dict get $path slack]]
  puts $table "     - $kind"
  puts $table "     - [point $path startpoint]"
  puts $table "     - [point $path endpoint]"
  puts $table "     - $stages"
  puts $table "     - $clock"
}
if {[llength $unannotated]} {
  puts $table ""
  puts $table "[llength $unannotated] drivers of loaded nets carry no parasitics."
}
close $table

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts "PATHS $label: [llength $worst] of [llength $paths] $check paths, worst [lindex $worst 0 1] ps, $source, [format %.0f $seconds] s"
puts "PATHS $label PASS: $stem.rst"
