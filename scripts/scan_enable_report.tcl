source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ENABLE_ODB)

# scan_en free, with its multicycle, as in the flow
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SCAN_ENABLE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [dict get {WC SS BC FF} $::env(CORNERS)]

# clocks are ideal until the tree is built
if {[llength [get_nets -quiet clknet_*]]} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

source [file join [file dirname [info script]] parasitics.tcl]
set source [load_parasitics [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]]
puts "SCAN_EN $corner [file tail $::env(SCAN_ENABLE_ODB)], $source, clocks $clocks"

# The setup multicycle on scan_en in func.sdc gives its tree five core cycles,
# so that is the budget unless SCAN_ENABLE_BUDGET (ps) says otherwise.
set period [get_property [get_clocks core_clk] period]
set budget [expr {5 * $period}]
if {[info exists ::env(SCAN_ENABLE_BUDGET)] && $::env(SCAN_ENABLE_BUDGET) ne ""} {
  set budget $::env(SCAN_ENABLE_BUDGET)
}

# enable pins of the scan flops and clock gates
set failures {}
set pins {}
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master]} {
    set pin [sta::find_pin "[$inst getName]/SE"]
    lappend pins $pin
    dict set kinds [get_full_name $pin] [expr {[regexp {^ICG} $master] ? "gate" : "flop"}]
  }
}
if {![llength [lsearch -all [dict values $kinds] flop]]} {
  lappend failures "no scan flop found"
}

# setup of each pin from its late paths, the larger of the two edges, and
# the flops by clock
set setups {}
foreach edge {-rise_to -fall_to} {
  if {![llength $pins]} {
    continue
  }
  foreach end [find_timing_paths -from [get_ports scan_en] $edge $pins -path_delay max \
    -group_path_count [llength $pins] -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set setup [expr {[$end margin] * 1e12}]
    if {[dict get $kinds $name] eq "flop"} {
      dict set kinds $name "[string range [get_name [$end target_clk]] 0 3]_flop"
    }
    if {![dict exists $setups $name] || $setup > [dict get $setups $name]} {
      dict set setups $name $setup
    }
  }
}

# arrival from the port, which leaves out the external delay. The paths to
# the ring_clk flops have no hold check, so both arrivals are read at the pin.
proc port_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || [get_full_name [[$path start_path] pin]] ne "scan_en"} {
    return ""
  }
  expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}
}

# each pin against the budget less its setup
set rows {}
set misses 0
set unreached {}
foreach pin $pins {
  set name [get_full_name $pin]
  set late [port_arrival $pin max]
  set early [port_arrival $pin min]
  if {$late eq "" || $early eq "" || ![dict exists $setups $name]} {
    lappend unreached $name
    continue
  }
  set setup [dict get $setups $name]
  set slew [get_property $pin slew_max]
  set margin [expr {$budget - $setup - $late - $slew}]
  if {$margin < 0} {
    incr misses
    if {$misses <= 5} {
      puts [format "SCAN_EN %s miss %s: arrival %.1f + slew %.1f + setup %.1f > %.1f ps" $corner $name $late $slew \
        $setup $budget]
    }
  }
  lappend rows [list [dict get $kinds $name] $name $late $early $slew $setup $margin]
}
if {$misses} {
  lappend failures "$misses pins miss the budget of $budget ps"
}
if {[llength $unreached]} {
  lappend failures "[llength $unreached] pins have no timed path from scan_en, such as [lrange $unreached 0 2]"
}

# summary by kind
puts [format "SCAN_EN %-3s %-9s %6s %9s %9s %9s %9s  %s" $corner kind pins latest earliest slew margin "worst pin"]
foreach kind {core_flop ring_flop gate all} {
  set chosen [expr {$kind eq "all" ? $rows : [lsearch -all -inline -index 0 $rows $kind]}]
  if {![llength $chosen]} {
    continue
  }
  set worst [lindex [lsort -real -index 6 $chosen] 0]
  puts [format "SCAN_EN %-3s %-9s %6d %9.1f %9.1f %9.1f %+9.1f  %s" $corner $kind [llength $chosen] \
    [tcl::mathfunc::max {*}[lmap row $chosen {lindex $row 2}]] \
    [tcl::mathfunc::min {*}[lmap row $chosen {lindex $row 3}]] \
    [tcl::mathfunc::max {*}[lmap row $chosen {lindex $row 4}]] [lindex $worst 6] [lindex $worst 1]]
}
puts [format "SCAN_EN %s budget %.1f ps (core_clk period %.1f ps), margin is budget less setup, arrival and slew" \
  $corner $budget $period]

if {[llength $failures]} {
  foreach failure $failures {
    puts "SCAN_EN $corner FAIL: $failure"
  }
  exit 1
}
puts "SCAN_EN $corner PASS"
