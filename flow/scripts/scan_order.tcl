proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock nets above a clock pin, through clock gates, buffers and inverters
proc tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lappend path $net
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc clock_port {iterm} {
  foreach bterm [[lindex [tree_path $iterm] end] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# the register that drives a pin through buffers and inverters only
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the register that feeds a scan input through buffers, or "" for a port
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $source
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_centre {flops} {
  set sx 0.0
  set sy 0.0
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
}

proc angle {point origin} {
  return [expr {atan2([lindex $point 1] - [lindex $origin 1], [lindex $point 0] - [lindex $origin 0])}]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# An open path through count points between two fixed ends, from a cost
# matrix: the nearest point first, then reversals of any stretch that
# shortens it.
proc short_path {count cost start_cost end_cost} {
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    lappend left $index
  }
  set path {}
  set here -1
  while {[llength $left]} {
    set best ""
    foreach index $left {
      set step [expr {$here < 0 ? [lindex $start_cost $index] : [lindex $cost [expr {$here * $count + $index}]]}]
      if {$best eq "" || $step < $best_step} {
        set best $index
        set best_step $step
      }
    }
    lappend path $best
    set here $best
    set left [lsearch -all -inline -not -exact -integer $left $best]
  }

  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $path $i]
        set c [lindex $path $j]
        if {$i > 0} {
          set a [expr {[lindex $path [expr {$i - 1}]] * $count}]
          set old [lindex $cost [expr {$a + $b}]]
          set new [lindex $cost [expr {$a + $c}]]
        } else {
          set old [lindex $start_cost $b]
          set new [lindex $start_cost $c]
        }
        if {$j < $count - 1} {
          set d [lindex $path [expr {$j + 1}]]
          set old [expr {$old + [lindex $cost [expr {$c * $count + $d}]]}]
          set new [expr {$new + [lindex $cost [expr {$b * $count + $d}]]}]
        } else {
          set old [expr {$old + [lindex $end_cost $c]}]
          set new [expr {$new + [lindex $end_cost $b]}]
        }
        if {$new < $old - 1} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# the flops of one leaf, from the flop before towards the next leaf
proc flop_path {flops start end} {
  set points [lmap inst $flops {flop_centre $inst}]
  set cost {}
  foreach from $points {
    foreach to $points {
      lappend cost [manhattan $from $to]
    }
  }
  set order [short_path [llength $flops] $cost [lmap point $points {manhattan $start $point}] \
    [lmap point $points {manhattan $point $end}]]
  return [lmap index $order {lindex $flops $index}]
}

# Each chain runs from its scan_in port through its leaves and back to its
# scan_out port. A link between two leaves costs 25 um more for every level of
# the tree between the leaves' own buffers and the net that they share, because
# below that net the early and late derates part the two clock paths. A link
# across the upper levels then often needs a hold cell, where a link between
# two leaves of one branch does not.
proc leaf_order {groups origin first_stages trees level_cost} {
  set count [llength $groups]
  set middles [lmap flops $groups {mean_centre $flops}]
  set paths [lmap flops $groups {dict get $trees [leaf_of [lindex $flops 0]]}]
  set cost {}
  foreach from $paths from_middle $middles {
    foreach to $paths to_middle $middles {
      set level 0
      while {$level < [llength $from] && [lindex $from $level] ni $to} {
        incr level
      }
      lappend cost [expr {[manhattan $from_middle $to_middle] + $level_cost * max($level - 1, 0)}]
    }
  }
  set port_cost [lmap middle $middles {manhattan $origin $middle}]

  set members {}
  set order [short_path $count $cost $port_cost $port_cost]
  foreach index $order next [lrange $order 1 end] {
    set start [expr {[llength $members] ? [flop_centre [lindex $members end]] : $origin}]
    set end [expr {$next ne "" ? [lindex $middles $next] : $origin}]
    lappend members {*}[flop_path [lindex $groups $index] $start $end]
  }

  # no chain may end on a synchronizer's first stage
  if {[lindex $members end] in $first_stages} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {[lindex $members $index] ni $first_stages} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        break
      }
    }
  }
  return $members
}

set block [ord::get_db_block]
set chain_count [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$chain_count - 1}]

# chain ends: the net behind each scan_in buffer, the input of each scan_out buffer
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set depth 0} {$depth < 8 && $head eq "" && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$head eq ""} {
    utl::error FLW 916 "Scan chain $chain: no scan flop behind scan_in\[$chain\]."
  }
  lappend heads $head

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  if {$tail eq ""} {
    utl::error FLW 918 "Scan chain $chain: scan_out\[$chain\] has no buffer."
  }
  lappend tails $tail
}

# registers by clock leaf, and the first stages of synchronizers
set leaves {}
set leaf_clock {}
set trees {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [leaf_of $inst]
  if {![dict exists $leaves $leaf]} {
    set path [tree_path [$inst findITerm CLK]]
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {core_clk ring_clk}} {
      utl::error FLW 917 "Scan flop [$inst getName] is clocked by '$clock', expected core_clk or ring_clk."
    }
    dict set leaf_clock $leaf $clock
    dict set trees $leaf $path
  }
  dict lappend leaves $leaf $inst
  set source [driving_register [$inst findITerm D]]
  if {$source ne "" && [clock_port [$source findITerm CLK]] ne [dict get $leaf_clock $leaf]} {
    lappend first_stages $inst
  }
}

# Leaves go to the core_clk chains in wedges of equal size around the south
# centre, taken by the angle of their branch (the leaves whose buffers share an
# input net) and then by their own. A leaf on the border of two wedges is
# shared, so that the 16 chains keep their lengths within one flop.
set core [$block getCoreArea]
set origin [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [$core yMin]]
set branches {}
set ring_groups {}
set total 0
dict for {leaf flops} $leaves {
  if {[dict get $leaf_clock $leaf] eq "ring_clk"} {
    lappend ring_groups $flops
    continue
  }
  dict lappend branches [lindex [dict get $trees $leaf] 1] $leaf
  incr total [llength $flops]
}
set core_leaves {}
dict for {branch members} $branches {
  set branch_angle [angle [mean_centre [concat {*}[lmap leaf $members {dict get $leaves $leaf}]]] $origin]
  foreach leaf $members {
    lappend core_leaves [list $leaf $branch_angle [angle [mean_centre [dict get $leaves $leaf]] $origin]]
  }
}

set groups [lrepeat $core_chains {}]
set chain 0
set placed 0
foreach entry [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 2 $core_leaves]] {
  set flops [lmap pair [lsort -real -decreasing -index 1 [lmap inst [dict get $leaves [lindex $entry 0]] {
    list $inst [angle [flop_centre $inst] $origin]
  }]] {lindex $pair 0}]
  while {[llength $flops]} {
    set room [expr {($chain + 1) * $total / $core_chains - $placed}]
    set part [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]
    lset groups $chain [concat [lindex $groups $chain] [list $part]]
    incr placed [llength $part]
    if {[llength $part] == $room} {
      incr chain
    }
  }
}
lappend groups $ring_groups

set level_cost [expr {25 * [$block getDbUnitsPerMicron]}]
set chains [lmap chain_groups $groups {leaf_order $chain_groups $origin $first_stages $trees $level_cost}]

# restitch
set links 0
set before 0
set old_nets {}
foreach inst [concat {*}$chains] {
  set source [scan_source $inst]
  if {$source ne ""} {
    incr links
    incr before [expr {[leaf_of $source] ne [leaf_of $inst]}]
  }
  set iterm [$inst findITerm SI]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}
foreach iterm $tails {
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}

set after 0
set between 0
set report [open $::env(RESULTS_DIR)/4_cts_scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set previous [lindex $heads $chain]
  set position 0
  set last ""
  foreach inst $members {
    if {$last ne "" && [leaf_of $last] ne [leaf_of $inst]} {
      incr after
      incr between [expr {[lindex [dict get $trees [leaf_of $last]] 1] ne [lindex [dict get $trees [leaf_of $inst]] 1]}]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_qn"]
    puts $report "$chain\t$clock\t$position\t[$inst getName]"
    incr position
    set last $inst
  }
  [lindex $tails $chain] connect $previous
  set leaf_count [llength [lsort -unique [lmap inst $members {leaf_of $inst}]]]
  utl::info FLW 907 "Scan chain $chain on $clock: [llength $members] flops on $leaf_count clock leaves."
}
close $report

# an old link that lost its last load goes, with any buffer that fed only it
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [expr {![$iterm isOutputSignal]}]
    }
    set driver [net_driver $net]
    if {$loads || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      $driver disconnect
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } else {
      break
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

utl::info FLW 908 "Scan chains by clock leaf: $after of $links links cross leaves, $between of them between\
  branches ($before before)."
