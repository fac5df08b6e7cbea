set block [ord::get_db_block]

# the output pin of the cell that drives a net, or "" when nothing drives it
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A copy of a leaf buffer at the same level of the tree: its input on the
# same net as the original's, its output on a new net of its own.
proc clone_leaf_buffer {buffer name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $net
  return $copy
}

proc place_at {inst x y} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $box / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# SRAM clock pins each on a leaf buffer of their own. A clock pin of an SRAM
# loads its net with 25 fF; two of them on one register leaf (pass 3) took
# that leaf's routed slew to 64 ps at TT against the 60 ps limit. The copy is
# taken from the leaf buffer of the nearest register that shared the SRAM's
# clock net, so that the SRAM sits at the registers' level of the tree.
set count 0
foreach entry $::sram_clocks {
  lassign $entry name net_name siblings
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$inst getBBox]
  set nearest ""
  set best 1e30
  foreach sibling $siblings {
    set flop [$block findInst $sibling]
    if {$flop eq "NULL"} {
      continue
    }
    set other [$flop getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMax])}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 904 "Clock tree: no register shares the clock net of $name."
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set driver [clock_driver $leaf]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    utl::error FLW 905 "Clock tree: the leaf net [$leaf getName] of $name has no tree buffer."
  }
  set copy [clone_leaf_buffer [$driver getInst] clkbuf_sram_$count]
  incr count
  $pin connect [[$copy findITerm Y] getNet]
  # beside the macro's clock pin, outside the edge that holds the pins (west,
  # or east on a mirrored macro)
  lassign [$pin getAvgXY] ok x y
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x - [$box xMin] <= [$box xMax] - $x} {
    place_at $copy [expr {[$box xMin] - $gap}] $y
  } else {
    place_at $copy [expr {[$box xMax] + $gap}] $y
  }
  utl::info FLW 903 "Clock tree: $name clocked by [$copy getName] beside [[$driver getInst] getName]."
}

# Leaf nets whose sinks spread wider than CTS_LEAF_SPAN (half-perimeter, um)
# are split in two along their longer side, a copy of the leaf buffer driving
# the second half, each buffer at the middle of its half. The slot gates' trees
# stop at about a dozen sinks a leaf, which spread up to 56 um over the byte
# lanes; the widest of them routed to 64 ps at TT in pass 3.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc split_leaf {buffer limit moved} {
  set net [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    return 0
  }
  lassign [sink_span $sinks] w h
  if {[llength $sinks] < 2 || $w + $h <= $limit} {
    if {$moved} {
      lassign [centre $sinks] x y
      place_at $buffer $x $y
    }
    return 0
  }
  set axis [expr {$w >= $h ? 1 : 2}]
  set keyed [lmap iterm $sinks { list [lindex [$iterm getAvgXY] $axis] $iterm }]
  set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  set second [lrange $sorted $half end]
  set copy [clone_leaf_buffer $buffer clkbuf_split_$::split_count]
  incr ::split_count
  set copy_net [[$copy findITerm Y] getNet]
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $copy_net
  }
  return [expr {1 + [split_leaf $buffer $limit 1] + [split_leaf $copy $limit 1]}]
}

# the tree's leaf buffers: clock buffers that drive no other clock buffer
proc leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set limit [expr {$::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set ::split_count 0
set leaves [leaf_buffers $block]
set added 0
foreach buffer $leaves {
  incr added [split_leaf $buffer $limit 0]
}
utl::info FLW 906 "Clock tree: [llength $leaves] leaf nets, $added split off beyond $::env(CTS_LEAF_SPAN) um."

# The scan chains are stitched again along the finished leaves, so that few
# scan links cross from one leaf to another and need a hold cell.
source [file join [file dirname [info script]] scan_order.tcl]
global_connect
detailed_placement
# The SDC below times its port budgets on this estimate, so it is made once the
# new leaf buffers are legal and before the constraints are read.
estimate_parasitics -placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Each leaf buffer takes the smallest size whose sinks' estimated slew at SS
# stays within CTS_LEAF_SLEW. With a BUFx12 on every leaf, 1,184 of them
# driving five to a dozen sinks each, the tree took 3.7 mW at TT and the routed
# clock-pin slew was 24.8 ps against the limit of 60 ps.
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# power before and after, estimated at SS
report_power -scene [lindex $::env(CORNERS) 0]
set resized [dict create]
foreach inst [leaf_buffers $block] {
  set net [[$inst findITerm Y] getNet]
  set original [[$inst getMaster] getName]
  foreach size [list BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L $original] {
    replace_cell [$inst getName] $size
    if {$size eq $original || [sink_slew $net] <= $::env(CTS_LEAF_SLEW)} {
      dict incr resized $size
      break
    }
  }
}
utl::info FLW 920 "Clock tree: leaf buffers by size: $resized."
estimate_parasitics -placement
report_power -scene [lindex $::env(CORNERS) 0]

source [file join [file dirname [info script]] delay_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
