source $::env(SCRIPTS_DIR)/util.tcl
set started [clock milliseconds]

proc fail {message} {
  puts "HOLD FAIL: $message"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# inputs
set odb [setting HOLD_CELLS_ODB ""]
if {$odb eq ""} {
  fail "no database given (HOLD_CELLS_ODB)"
}
if {![file readable $odb]} {
  fail "database $odb is missing"
}
set sdc [setting HOLD_CELLS_SDC ""]
if {$sdc eq "" || ![file readable $sdc]} {
  fail "SDC '$sdc' is missing (HOLD_CELLS_SDC)"
}
set spef [setting HOLD_CELLS_SPEF ""]
if {$spef ne "" && ![file readable $spef]} {
  fail "SPEF $spef is missing"
}
set maximum [setting HOLD_CELLS_MAX ""]
set minimum [setting HOLD_CELLS_MIN 1]
foreach value [list $maximum $minimum] {
  if {$value ne "" && ![string is integer -strict $value]} {
    fail "limit '$value' is not a whole number"
  }
}
set out [setting HOLD_CELLS_OUT ""]

# One corner to a session, because with several loaded the fast corner's
# delays come out wrong.
if {[llength $::env(CORNERS)] != 1 || ![dict exists {WC SS BC FF} $::env(CORNERS)]} {
  fail "CORNERS must name exactly one of WC and BC, not '$::env(CORNERS)'"
}
set process_corner [dict get {WC SS BC FF} $::env(CORNERS)]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set block [ord::get_db_block]

# hold cells: repair_timing names each hold buffer hold<n>, and delay cells
# (HB*) are barred from every other repair, so a delay cell under another
# name, or a hold<n> that is no buffer, means the rule no longer holds
set holds {}
set strays {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set named [regexp {^hold[0-9]+$} $name]
  if {$named && [regexp {^(HB|BUF)} $master]} {
    lappend holds $inst
    dict incr masters $master
  } elseif {$named || [regexp {^HB} $master]} {
    lappend strays "$name ($master)"
  }
}
if {[llength $strays]} {
  fail "unparsed: [llength $strays] cells break the naming rule, such as [lrange $strays 0 2]"
}
puts "HOLD [file tail [file dirname $odb]]/[file tail $odb]: [llength $holds] cells named hold<n>"
dict for {master count} $masters {
  puts [format "HOLD master %-22s %6d" $master $count]
}

# cells by their part in a path
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  switch -regexp -- $name {
    {^(SDF|DFF)} { return flop }
    {^ICG} { return gate }
    {^(BUF|HB|INV)} { return pass }
  }
  return logic
}

proc signal_iterms {inst output} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != $output || [$iterm getNet] eq "NULL"} {
      continue
    }
    set iterm
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# endpoints behind a net, as {kind name pin via_logic}: register, gate and
# macro pins and output ports, through buffers and inverters, and past them
# through logic, flagged
proc endpoints {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net logic
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 5000} {
      error "the cone of [[lindex $queue 0 0] getName] passes 5000 nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] "" $logic]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind in {pass logic}} {
        foreach output [signal_iterms $inst 1] {
          lappend queue [list [$output getNet] [expr {$logic || $kind eq "logic"}]]
        }
      } else {
        lappend found [list $kind [$inst getName] [[$iterm getMTerm] getName] $logic]
      }
    }
  }
  return $found
}

# what drives a pin, back through buffers and inverters: {port name},
# {flop inst}, {sram inst}, {gate inst} or {logic inst}
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind ne "pass"} {
      return [list $kind [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

set classes {
  "sram address" "sram write data" "sram write enable" "sram write mask" "sram chip enable" "sram other"
  "input ld" "input st" "input mv" "input ring" "input core_rst_n" "input scan_en" "input scan_in"
  "input other" "scan link" "other"
}

proc port_group {name} {
  switch -regexp -- $name {
    {^ld} { return ld }
    {^st} { return st }
    {^mv} { return mv }
    {^ring_} { return ring }
    {^core_rst_n$} { return core_rst_n }
    {^scan_en$} { return scan_en }
    {^scan_in} { return scan_in }
  }
  return other
}

proc sram_pin {pin} {
  switch -regexp -- [regsub {\[.*} $pin ""] {
    {^addr} { return address }
    {^(wd|din)} { return "write data" }
    {^(w_?mask|wmask|bmask)} { return "write mask" }
    {^we} { return "write enable" }
    {^(ce|cs)} { return "chip enable" }
    {^clk$} { error "a data path reaches the clock pin $pin" }
  }
  return other
}

# class of one endpoint of a cell whose chain starts at source
proc endpoint_class {endpoint source} {
  lassign $endpoint kind name pin logic
  lassign $source source_kind source_name
  set from_port [expr {$source_kind eq "port"}]
  switch -- $kind {
    sram {
      return "sram [sram_pin $pin]"
    }
    port {
      return other
    }
    flop - gate {
      switch -- $pin {
        D - ENA - SE {
          return [expr {$from_port ? "input [port_group $source_name]" : "other"}]
        }
        SI {
          if {$from_port} {
            return "input [port_group $source_name]"
          }
          return [expr {$source_kind eq "flop" && !$logic ? "scan link" : "other"}]
        }
      }
    }
  }
  error "no class for pin $pin of $kind $name"
}

# classify each cell, once, under the first of its endpoints' classes in
# table order
set cells {}
set multiple 0
set via_logic 0
foreach inst $holds {
  set name [$inst getName]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fail "unparsed: $name has an open input or output"
  }
  set source [source_of $input]
  if {[lindex $source 0] eq "none"} {
    fail "unparsed: nothing drives the chain of $name"
  }
  if {[catch {endpoints [$output getNet]} reached]} {
    fail "unparsed: $name: $reached"
  }
  if {![llength $reached]} {
    fail "unparsed: $name reaches no endpoint"
  }
  set found {}
  foreach endpoint $reached {
    if {[catch {endpoint_class $endpoint $source} class]} {
      fail "unparsed: $name: $class"
    }
    dict lappend found $class $endpoint
  }
  set rank [lsort -integer [lmap class [dict keys $found] {lsearch -exact $classes $class}]]
  set class [lindex $classes [lindex $rank 0]]
  if {[llength $rank] > 1} {
    incr multiple
  }
  if {[lsearch -index 3 [dict get $found $class] 1] >= 0} {
    incr via_logic
  }
  dict set cells $name [dict create class $class source $source endpoints [dict get $found $class] \
    master [[$inst getMaster] getName] classes [dict keys $found]]
}

# timing at one corner, scan_en free as in the flow's repair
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
    fail "SPEF [file tail $spef] could not be read: $message"
  }
  sta::set_path_divider /
}

set ::env(SCAN_EN_FREE) 1
if {$spef ne ""} {
  read_extracted $spef
  set parasitics "extracted [file tail $spef]"
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] parasitics.tcl]
  set parasitics "[load_parasitics {}], not extracted"
}
sta::worst_slack_cmd min

proc pin_of {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unparsed: no timing pin $inst_name/$pin_name"
  }
  return $pin
}

# earliest or latest arrival of one edge at a pin, in s
proc arrival {pin edge side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# clock and clock arrival at a register or tree pin: midway, early and late
# rise of a rising source edge, in ps
proc clock_arrival {inst_name {pin_name CLK}} {
  set vertex [lindex [[pin_of $inst_name $pin_name] vertices] 0]
  set times {}
  set clocks {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        dict lappend times $side [$path arrival]
        dict set clocks $clock 1
      }
    }
    $paths finish
  }
  if {[dict size $clocks] != 1 || [dict size $times] != 2} {
    return ""
  }
  set early [expr {[tcl::mathfunc::min {*}[dict get $times min]] * 1e12}]
  set late [expr {[tcl::mathfunc::max {*}[dict get $times max]] * 1e12}]
  list [dict keys $clocks] [expr {($early + $late) / 2}] $early $late
}

# early delay of a hold cell at this corner by output edge, in ps
proc cell_delay {name} {
  set found {}
  foreach edge {rise fall} {
    set before [arrival [pin_of $name A] $edge min]
    set after [arrival [pin_of $name Y] $edge min]
    if {$before eq "" || $after eq ""} {
      return ""
    }
    dict set found $edge [expr {($after - $before) * 1e12}]
  }
  return $found
}

proc slack {pin {edge ""}} {
  set value [get_property $pin [expr {$edge eq "" ? "slack_min" : "slack_min_$edge"}]]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

set delays {}
foreach name [dict keys $cells] {
  dict set delays $name [cell_delay $name]
}

# hold cells on the chain of buffers and inverters that feeds a pin, and
# their delay by the edge at the pin
proc chain_into {inst_name pin_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
  set names {}
  set total {rise 0.0 fall 0.0}
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [cell_kind [$driver getInst]] ne "pass"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $::delays $name]} {
      lappend names $name
      set delay [dict get $::delays $name]
      foreach edge {rise fall} other {fall rise} {
        if {$delay ne ""} {
          dict set total $edge [expr {[dict get $total $edge] + [dict get $delay [expr {$inverted ? $other : $edge}]]}]
        }
      }
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  list $names $total
}

# slack of an endpoint less the delay of its chain's hold cells, the worse edge
proc without_chain {pin chain delay} {
  if {![llength $chain]} {
    return ""
  }
  set found ""
  foreach edge {rise fall} {
    set now [slack $pin $edge]
    if {$now ne "" && ($found eq "" || $now - [dict get $delay $edge] < $found)} {
      set found [expr {$now - [dict get $delay $edge]}]
    }
  }
  return $found
}

# register arrivals by clock, for the mean of the early ones
set arrivals {}
set means {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop"} {
    continue
  }
  set found [clock_arrival [$inst getName]]
  if {[llength $found]} {
    lassign $found clock mid early
    dict set arrivals [$inst getName] $found
    dict lappend means $clock $early
  }
}
set means [dict map {clock times} $means {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
  if {![llength $values]} {
    return ""
  }
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

proc figure {value {digits 1}} {
  expr {$value eq "" ? "-" : [format "%.${digits}f" $value]}
}

# endpoints of each class: slack now, slack without the chain's hold cells,
# and the late clock arrival of the capture register or macro less the mean
# early arrival of its clock's registers
set rows {}
set endpoint_rows {}
dict for {name cell} $cells {
  set class [dict get $cell class]
  dict lappend rows $class $name
  foreach endpoint [dict get $cell endpoints] {
    lassign $endpoint kind inst_name pin_name
    set key "$inst_name/$pin_name"
    if {$kind eq "port" || [dict exists $endpoint_rows $class $key]} {
      continue
    }
    set pin [pin_of $inst_name $pin_name]
    set now [slack $pin]
    lassign [chain_into $inst_name $pin_name] chain delay
    set without [without_chain $pin $chain $delay]
    set found ""
    if {$kind eq "flop" && [dict exists $arrivals $inst_name]} {
      set found [dict get $arrivals $inst_name]
    } elseif {$kind eq "sram"} {
      set found [clock_arrival $inst_name clk]
    }
    set offset ""
    if {[llength $found] && [dict exists $means [lindex $found 0]]} {
      set offset [expr {[lindex $found 3] - [dict get $means [lindex $found 0]]}]
    }
    dict set endpoint_rows $class $key [list $now $without $offset [llength $chain]]
  }
}

puts "HOLD timing at $process_corner, $parasitics, scan_en free"
puts [format "HOLD %-18s %6s %7s %9s %7s %8s %8s %8s" class cells buffers endpoints per_end slack without offset]
set total 0
set total_buffers 0
foreach class $classes {
  if {![dict exists $rows $class]} {
    continue
  }
  set count [llength [dict get $rows $class]]
  incr total $count
  set ends {}
  if {[dict exists $endpoint_rows $class]} {
    set ends [dict get $endpoint_rows $class]
  }
  set columns {}
  foreach index {0 1 2} {
    lappend columns [figure [median [lmap row [dict values $ends] {lindex $row $index}]]]
  }
  set buffers 0
  foreach name [dict get $rows $class] {
    incr buffers [string match BUF* [dict get $cells $name master]]
  }
  incr total_buffers $buffers
  puts [format "HOLD %-18s %6d %7d %9d %7s %8s %8s %8s" $class $count $buffers [dict size $ends] \
    [expr {[dict size $ends] ? [format %.2f [expr {double($count) / [dict size $ends]}]] : "-"}] {*}$columns]
}
puts [format "HOLD %-18s %6d %7d" total $total $total_buffers]
puts "HOLD buffers are the cells that are no delay cells (HB*); per_end is cells per endpoint; slack, slack\
without the hold cells of the buffer chain that feeds the endpoint, and offset, the late clock arrival of the\
endpoint's register or macro less the mean early arrival of its clock's registers, are medians over the\
endpoints, in ps"
puts "HOLD $multiple cells reach more than one class and count under the first in table order;\
$via_logic reach their class through logic"

# SRAM inputs by macro: a cell counts under every macro that it reaches
set macros {}
set macro_pins {}
dict for {name cell} $cells {
  set class [dict get $cell class]
  if {![string match "sram *" $class]} {
    continue
  }
  set reached [lsort -unique [lmap endpoint [dict get $cell endpoints] {lindex $endpoint 1}]]
  foreach inst_name $reached {
    dict incr macros [list $inst_name $class]
  }
  foreach endpoint [dict get $cell endpoints] {
    dict set macro_pins [list [lindex $endpoint 1] $class] [lindex $endpoint 2] 1
  }
}
puts [format "HOLD %-32s %-18s %5s %5s" macro class cells pins]
foreach key [lsort [dict keys $macros]] {
  puts [format "HOLD %-32s %-18s %5d %5d" {*}$key [dict get $macros $key] [dict size [dict get $macro_pins $key]]]
}

# every scan link of the database: launching and capturing register, their
# leaf nets and clock arrivals, and the hold cells on the chain between them
proc leaf {inst_name} {
  [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet] getName
}

# clock tree outputs above a register, leaf first
proc tree_pins {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
  set pins {}
  while {$net ne "NULL" && [llength $pins] < 64} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend pins [list [$inst getName] [[$driver getMTerm] getName]]
    switch -- [cell_kind $inst] {
      pass { set net [[$inst findITerm A] getNet] }
      gate { set net [[$inst findITerm CLK] getNet] }
      default { break }
    }
  }
  return $pins
}

proc behind_gate {inst_name} {
  foreach pin [tree_pins $inst_name] {
    if {[cell_kind [[ord::get_db_block] findInst [lindex $pin 0]]] eq "gate"} {
      return 1
    }
  }
  return 0
}

# The hold check sees the capture register's late clock less the launching
# one's early clock, less the pessimism removed on their common tree path.
# On one leaf net that is nearly nothing; across leaves the derates act on
# every stage below the branch point.
proc hold_skew {launch capture} {
  set above [tree_pins $launch]
  set common ""
  foreach pin [tree_pins $capture] {
    if {$pin in $above} {
      set common $pin
      break
    }
  }
  lassign [dict get $::arrivals $launch] clock mid early
  lassign [dict get $::arrivals $capture] clock mid ignored late
  if {$common eq ""} {
    return [list [expr {$late - $early}] [llength $above]]
  }
  set point [clock_arrival {*}$common]
  if {$point eq ""} {
    return [list "" "no arrival at $common"]
  }
  list [expr {$late - $early - ([lindex $point 3] - [lindex $point 2])}] [lsearch -exact $above $common]
}

set link_rows {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop" || [set si [$inst findITerm SI]] eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  lassign [source_of $si] kind launch
  if {$kind ne "flop"} {
    continue
  }
  set capture [$inst getName]
  lassign [chain_into $capture SI] chain delay
  set difference ""
  set skew {"" ""}
  if {[dict exists $arrivals $launch] && [dict exists $arrivals $capture]} {
    set difference [expr {[lindex [dict get $arrivals $capture] 1] - [lindex [dict get $arrivals $launch] 1]}]
    set skew [hold_skew $launch $capture]
  }
  set now [slack [pin_of $capture SI]]
  set without [without_chain [pin_of $capture SI] $chain $delay]
  set gated [lmap inst_name [list $launch $capture] {behind_gate $inst_name}]
  lappend link_rows [list $launch $capture [llength $chain] [expr {[leaf $launch] eq [leaf $capture]}] \
    [leaf $launch] [leaf $capture] $difference $now $without {*}$skew {*}$gated]
}
puts [format "HOLD %-10s %6s %6s %6s %9s %9s %9s %9s %9s %9s" leaf links held cells diff_held diff_free max_held \
  max_free skew_held skew_free]
foreach same {1 0} label {"same" "other"} {
  set chosen [lsearch -all -inline -index 3 $link_rows $same]
  set held {}
  set free {}
  set held_skew {}
  set free_skew {}
  set count 0
  foreach row $chosen {
    if {[lindex $row 2]} {
      lappend held [lindex $row 6]
      lappend held_skew [lindex $row 9]
      incr count [lindex $row 2]
    } else {
      lappend free [lindex $row 6]
      lappend free_skew [lindex $row 9]
    }
  }
  set columns {}
  foreach values [list $held $free] {
    lappend columns [figure [median $values]]
  }
  foreach values [list $held $free] {
    set values [lsearch -all -inline -not -exact $values ""]
    lappend columns [figure [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]]
  }
  foreach values [list $held_skew $free_skew] {
    lappend columns [figure [median $values]]
  }
  puts [format "HOLD %-10s %6d %6d %6d %9s %9s %9s %9s %9s %9s" $label [llength $chosen] [llength $held] $count \
    {*}$columns]
}
puts "HOLD scan links by leaf net of the two registers: held links have hold cells on their chain; diff is the\
capture register's mid clock arrival less the launching one's (median and largest); skew is the capture's late\
less the launch's early arrival less the common path's pessimism (median), in ps"

# links across leaves by whether each register sits behind a clock gate
puts [format "HOLD %-22s %6s %6s %6s" "launch, capture" links held cells]
foreach launch_gated {0 0 1 1} capture_gated {0 1 0 1} {
  set count 0
  set held 0
  set links 0
  foreach row $link_rows {
    if {[lindex $row 3] || [lindex $row 11] != $launch_gated || [lindex $row 12] != $capture_gated} {
      continue
    }
    incr links
    incr held [expr {[lindex $row 2] > 0}]
    incr count [lindex $row 2]
  }
  puts [format "HOLD %-22s %6d %6d %6d" "[lindex {free gated} $launch_gated], [lindex {free gated} $capture_gated]" \
    $links $held $count]
}
puts "HOLD links across leaf nets only; gated registers hang below a clock gate"

# lists for the census
if {$out ne ""} {
  file mkdir $out
  set file [open [file join $out cells.tsv] w]
  puts $file "cell\tmaster\tclass\tdelay_ps\tsource\tendpoints\tother_classes"
  dict for {name cell} $cells {
    set delay [dict get $delays $name]
    set delay [expr {$delay eq "" ? "" : ([dict get $delay rise] + [dict get $delay fall]) / 2}]
    puts $file [join [list $name [dict get $cell master] [dict get $cell class] [figure $delay 2] \
      [join [dict get $cell source] :] [join [lmap endpoint [dict get $cell endpoints] {join [lrange $endpoint 1 2] /}] " "] \
      [join [lsearch -all -inline -not -exact [dict get $cell classes] [dict get $cell class]] ,]] "\t"]
  }
  close $file
  set file [open [file join $out endpoints.tsv] w]
  puts $file "class\tendpoint\tslack_ps\twithout_ps\toffset_ps\tchain_cells"
  dict for {class ends} $endpoint_rows {
    dict for {key row} $ends {
      lassign $row now without offset length
      puts $file [join [list $class $key [figure $now 2] [figure $without 2] [figure $offset 2] $length] "\t"]
    }
  }
  close $file
  set file [open [file join $out links.tsv] w]
  puts $file [join {launch capture chain_cells same_leaf launch_leaf capture_leaf capture_minus_launch_ps slack_ps \
    without_ps hold_skew_ps branch_level launch_gated capture_gated} "\t"]
  foreach row $link_rows {
    lassign $row launch capture count same launch_leaf capture_leaf difference now without skew level \
      launch_gated capture_gated
    puts $file [join [list $launch $capture $count $same $launch_leaf $capture_leaf [figure $difference 2] \
      [figure $now 2] [figure $without 2] [figure $skew 2] $level $launch_gated $capture_gated] "\t"]
  }
  close $file
  puts "HOLD lists in $out"
}

# verdict
set failures {}
if {$total != [llength $holds]} {
  lappend failures "unparsed: [llength $holds] cells found, $total classified"
}
if {[llength $holds] < $minimum} {
  lappend failures "[llength $holds] hold cells found, at least $minimum expected"
}
if {$maximum ne "" && [llength $holds] > $maximum} {
  lappend failures "[llength $holds] hold cells, over the maximum of $maximum"
}
puts "HOLD took [expr {([clock milliseconds] - $started) / 1000}] s"
foreach failure $failures {
  puts "HOLD FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "HOLD PASS: [llength $holds] cells[expr {$maximum eq "" ? "" : ", maximum $maximum"}]"
