source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

# the start's cells, with their placement status
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# registers by their RTL name, without the mapping suffix or escapes
set ::registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set ::registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name"
  }
  return [dict get $::registers $name]
}

proc centre {objects} {
  set x 0
  set y 0
  foreach object $objects {
    set box [$object getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

# The patch names registers only. Of the copies of a register's output behind
# its buffers, the one whose driver lies nearest the new cells is taken, so
# that a new load does not hang on the far end of a buffered net.
proc register_output {name x y} {
  set inst [register $name]
  set best [[$inst findITerm QN] getNet]
  set best_distance [eval distance [centre [list $inst]] $x $y]
  set front [list $best]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          continue
        }
        set output [[$load findITerm Y] getNet]
        set far [eval distance [centre [list $load]] $x $y]
        if {$far < $best_distance} {
          set best $output
          set best_distance $far
        }
        lappend next $output
      }
    }
    set front $next
  }
  return $best
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# cells and nets of the patch, each named eco1_*
set ::touched [dict create]
set ::added {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# a cell at (x, y), its output on a new net of its own name
proc gate {name master x y inputs} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  foreach {pin net} $inputs {
    attach [$inst findITerm $pin] $net
  }
  set output [expr {[regexp {^SDF} $master] ? "QN" : "Y"}]
  attach [$inst findITerm $output] [new_net ${name}_$output]
  return [[$inst findITerm $output] getNet]
}

# loads of a register output, through buffers and inverters, by the first
# registers that they reach; each is kept with its polarity
proc first_registers {net} {
  set found {}
  set front [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        if {[regexp {^(SDF|DFF|fakeram|ICG)} [[$load getMaster] getName]]} {
          lappend found [regsub {\..*$} [$load getName] ""]
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

proc predict_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[predict_loads [[$load findITerm Y] getNet] $polarity]
    } elseif {[regexp {^INV} $master]} {
      lappend loads {*}[predict_loads [[$load findITerm Y] getNet] [expr {!$polarity}]]
    } else {
      set units {}
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend units {*}[first_registers [$output getNet]]
        }
      }
      lappend loads [list $iterm $polarity [lsort -unique $units]]
    }
  }
  return $loads
}

# new CONTROL bits 3:2, beside bit 0: its clock leaf, scan enable and chain
set control0 [register u_ring_node.control\[0\]]
lassign [centre [list $control0]] ::x ::y
set x $::x
set y $::y
set flop_master [[$control0 getMaster] getName]
regsub {SDFH\w*_ASAP7} $flop_master SDFHx1_ASAP7 flop_master
set clock_net [[$control0 findITerm CLK] getNet]
set scan_enable [[$control0 findITerm SE] getNet]
# The chain goes on from bit 0's output, maybe through hold buffers, to the
# next flop's scan input. The new flops go in right after bit 0, on its own
# clock leaf, so that the buffers stay on the link into the next flop.
proc scan_link {net} {
  set front {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend front [list $iterm $iterm]
    }
  }
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry iterm first
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $first
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next [list $load $first]
          }
        }
      }
    }
    set front $next
  }
  return ""
}
set link [scan_link [[$control0 findITerm QN] getNet]]
if {$link eq ""} {
  error "ECO: no scan link after [$control0 getName]"
}
set chain_next [[$control0 findITerm QN] getNet]

foreach bit {2 3} {
  set flop_name [regsub {\\\[0\\\]\$_SDFFE_PN1P_$} [$control0 getName] "\\\[$bit\\\]\$_SDFFE_PN0P_"]
  if {$flop_name eq [$control0 getName]} {
    error "ECO: unexpected name [$control0 getName]"
  }
  set cell [odb::dbInst_create $block [$db findMaster $flop_master] $flop_name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  attach [$cell findITerm CLK] $clock_net
  attach [$cell findITerm SE] $scan_enable
  attach [$cell findITerm SI] $chain_next
  attach [$cell findITerm QN] [new_net eco1_control${bit}_qn]
  set chain_next [[$cell findITerm QN] getNet]
  dict set ::registers u_ring_node.control\[$bit\] $cell
}
attach $link $chain_next

# core-side register access: the write and read decode of CONTROL, built from
# register outputs (each QN, so every input below is inverted)
proc q {name} {
  return [register_output $name $::x $::y]
}
set L _ASAP7_75t_L
set addr_low [gate eco1_addr_low AND4x1$L $x $y [list \
  A [q u_ring_node.held_addr\[0\]] B [q u_ring_node.held_addr\[1\]] \
  C [q u_ring_node.held_addr\[2\]] D [q u_ring_node.held_addr\[3\]]]]
set addr_high [gate eco1_addr_high AND4x1$L $x $y [list \
  A [q u_ring_node.held_addr\[4\]] B [q u_ring_node.held_addr\[5\]] \
  C [q u_ring_node.held_addr\[6\]] D [q u_ring_node.ack]]]
set ready [gate eco1_ready NOR3x1$L $x $y [list \
  A [q core_reset_n] B [q u_ring_node.u_req_sync.q] C [q u_train.core_ready]]]
set access_none [gate eco1_access_none NAND3x1$L $x $y [list A $addr_low B $addr_high C $ready]]
set control_idle [gate eco1_control_idle OR2x2$L $x $y [list A $access_none B [q u_ring_node.armed]]]
set write [gate eco1_write NOR2x1$L $x $y [list A $control_idle B [q u_ring_node.held_write]]]
set write_none [gate eco1_write_none OR2x2$L $x $y [list A $control_idle B [q u_ring_node.held_write]]]
set held_write [gate eco1_held_write INVx1$L $x $y [list A [q u_ring_node.held_write]]]
set read_none [gate eco1_read_none OR2x2$L $x $y [list A $control_idle B $held_write]]
set reset_off [gate eco1_reset_off INVx1$L $x $y [list A [q core_reset_n]]]

foreach bit {2 3} {
  set bit_qn [[[register u_ring_node.control\[$bit\]] findITerm QN] getNet]

  # next state: held data on a write, else the bit itself; 0 in reset
  set next [gate eco1_control${bit}_next OAI22x1$L $x $y [list \
    A1 $write_none A2 [q u_ring_node.held_data\[$bit\]] B1 $write B2 $bit_qn]]
  set d [gate eco1_control${bit}_d AND2x2$L $x $y [list A $next B $reset_off]]
  attach [[register u_ring_node.control\[$bit\]] findITerm D] $d

  # read: the bit joins response bit 2 or 3, whose other sources are 0 at CONTROL
  set response [register u_ring_node.response_data\[$bit\]]
  set old_d [[$response findITerm D] getNet]
  set term [gate eco1_response${bit}_control NOR2x1$L $x $y [list A $read_none B $bit_qn]]
  set d [gate eco1_response${bit}_d OR2x2$L $x $y [list A $old_d B $term]]
  attach [$response findITerm D] $d
}

# prediction enable per pipe: each load of bit 0 now sees bit 0 and not the
# pipe's own pipe_off bit. Every load leads to one pipe's lookup registers or
# to the ring node, which keeps bit 0 as it is.
set loads [predict_loads [[$control0 findITerm QN] getNet] 1]
foreach pipe {0 1} {
  set off_qn [[[register u_ring_node.control\[[expr {$pipe + 2}]\]] findITerm QN] getNet]
  set mine {}
  foreach load $loads {
    lassign $load iterm polarity units
    if {$units eq [list u_lookup$pipe]} {
      lappend mine $load
    }
  }
  if {![llength $mine]} {
    error "ECO: no prediction enable load in pipe $pipe"
  }
  lassign [centre [lmap load $mine {[lindex $load 0] getInst}]] load_x load_y
  set off [gate eco1_pipe${pipe}_off INVx1$L $load_x $load_y [list A $off_qn]]
  set control0_qn [[$control0 findITerm QN] getNet]
  set enable_none [gate eco1_pipe${pipe}_predict_none OR2x2$L $load_x $load_y [list A $control0_qn B $off]]
  set enable [gate eco1_pipe${pipe}_predict NOR2x1$L $load_x $load_y [list A $control0_qn B $off]]
  foreach load $mine {
    lassign $load iterm polarity
    # polarity 1: the pin sees bit 0 inverted, as on the flop's QN
    attach $iterm [expr {$polarity ? $enable_none : $enable}]
    utl::info FLW 921 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on the pipe $pipe enable."
  }
}
foreach load $loads {
  lassign $load iterm polarity units
  if {$units ne {u_lookup0} && $units ne {u_lookup1} && $units ne {u_ring_node}} {
    error "ECO: [[$iterm getInst] getName] leads to $units"
  }
}

# only the new cells move
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus [dict get $start [$inst getName]]
  }
}
check_placement -verbose
foreach inst $::added {
  utl::info FLW 922 "ECO: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]."
}

# nets whose pins changed lose their wires
set cleared 0
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 923 "ECO: [llength $::added] cells added, [dict size $::touched] nets touched, $cleared wires removed."

# Congestion must not take more wires: with every routed wire counted as an
# obstruction, the incremental global route reports overflow on a full block
# and then removes the wires of each net through an overflowing gcell.
global_route -end_incremental -allow_congestion -verbose
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 924 "ECO: $unrouted nets without wires before the detailed route."

# A port's net that the router takes up as a neighbour can come back without
# its pin: in the first route of this patch, core_clk lost its wire to the M5
# pin with no marker. Without a guide the router never takes a net up, so the
# untouched port nets lose theirs.
# The router reads the tapered pin wires of a net with a non-default rule at
# the rule's spacing. It then marks the clock ports' root buffer pins against
# VSS, where release 1.0 is clean, and with the nets held it cannot clear
# them, so the held nets route under the default rule and get theirs back.
set held 0
set ruled {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $::touched [$net getName]] && [llength [$net getBTerms]]} {
    $net clearGuides
    incr held
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
}
utl::info FLW 927 "ECO: $held port nets held as routed, [expr {[llength $ruled] / 2}] of them with a rule."

set_thread_count $::env(ECO_ROUTE_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 925 "ECO: layout patch done in [expr {[clock seconds] - $start_time}] s."

# the chain report, with the new flops after bit 0
set input [open $::env(ECO_START_CHAINS)]
set output [open $::env(RESULTS_DIR)/eco1_scan_chains.tsv w]
puts $output [gets $input]
set rows {}
while {[gets $input line] >= 0} {
  lappend rows [split $line "\t"]
}
close $input
set chain [lindex [lsearch -inline -index 3 -exact $rows [$control0 getName]] 0]
if {$chain eq ""} {
  error "ECO: [$control0 getName] is in no chain of the report"
}
set position 0
foreach row $rows {
  lassign $row row_chain clock row_position name
  if {$row_chain ne $chain} {
    puts $output [join $row "\t"]
    continue
  }
  puts $output [join [list $chain $clock $position $name] "\t"]
  incr position
  if {$name eq [$control0 getName]} {
    foreach bit {2 3} {
      puts $output [join [list $chain $clock $position [[register u_ring_node.control\[$bit\]] getName]] "\t"]
      incr position
    }
  }
}
close $output
utl::info FLW 926 "ECO: chain $chain now has $position flops."

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
