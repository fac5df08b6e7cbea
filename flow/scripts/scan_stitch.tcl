# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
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

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a tie or buffer net that lost its last load goes, with its tie cell
proc drop_if_idle {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# a buffer at the scan port, since the flow buffered the ports before the chains existed
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# out from the scan ports and back: the wedge's west half outwards, its east half inwards
proc out_and_back {flops x0 y0} {
  set polar {}
  foreach inst $flops {
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $x0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $y0}]
    lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
  }
  set polar [lsort -real -decreasing -index 1 $polar]
  set half [expr {([llength $polar] + 1) / 2}]
  set out [lsort -real -increasing -index 2 [lrange $polar 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $polar $half end]]
  return [lmap entry [concat $out $back] {lindex $entry 0}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [expr {([$core xMin] + [$core xMax]) / 2.0}]
set y0 [$core yMin]

# registers by clock, and the first stages of synchronizers
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend flops $clock $inst
  set source [driving_register [$inst findITerm D]]
  if {$source ne "" && [clock_source [$source findITerm CLK]] ne $clock} {
    lappend first_stages $inst
  }
}

set chain_count [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$chain_count - 1}]
if {[lsort [dict keys $flops]] ne {core_clk ring_clk}} {
  error "scan flops on clocks [dict keys $flops], expected core_clk and ring_clk"
}

# core_clk in wedges of equal size around the south centre, ring_clk in one chain
set angular [lsort -real -decreasing -index 1 [lmap inst [dict get $flops core_clk] {
  set box [$inst getBBox]
  list $inst [expr {atan2(([$box yMin] + [$box yMax]) / 2.0 - $y0, ([$box xMin] + [$box xMax]) / 2.0 - $x0)}]
}]]
set chains {}
set total [llength $angular]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [out_and_back [lmap entry [lrange $angular $first $last] {lindex $entry 0}] $x0 $y0]]
}
lappend chains [list ring_clk [out_and_back [dict get $flops ring_clk] $x0 $y0]]

# no chain may end on a synchronizer's first stage
set ordered {}
foreach entry $chains {
  lassign $entry clock members
  if {[lindex $members end] in $first_stages} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {[lindex $members $index] ni $first_stages} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        break
      }
    }
  }
  lappend ordered [list $clock $members]
}

# stitch
set report [open $::env(RESULTS_DIR)/3_3_scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set chain 0
foreach entry $ordered {
  lassign $entry clock members
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set buffered ""
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set buffered [output_net [[$iterm getInst] findITerm Y] "scan_in_${chain}_buffered"]
    }
  }
  if {$buffered eq ""} {
    set buffer [port_buffer $scan_in "scan_in_${chain}_buffer"]
    [$buffer findITerm A] connect $net
    set buffered [output_net [$buffer findITerm Y] "scan_in_${chain}_buffered"]
  }
  set previous $buffered
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_qn"]
    puts $report "$chain\t$clock\t$position\t[$inst getName]"
    incr position
  }

  set net [$scan_out getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} {
      drop_if_idle $old
    }
  } else {
    $scan_out disconnect
    if {$net ne "NULL"} {
      drop_if_idle $net
    }
    set buffer [port_buffer $scan_out "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    set net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $net
    $scan_out connect $net
  }
  utl::info FLW 901 "Scan chain $chain on $clock: [llength $members] flops."
  incr chain
}
close $report

# the placer's and the stitch's new cells get their supplies
global_connect
