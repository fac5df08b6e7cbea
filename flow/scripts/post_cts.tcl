# SRAM clock pins on the leaf net of the nearest register that shared their clock net
set block [ord::get_db_block]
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
  set leaf [expr {$nearest eq "" ? [$block findNet $net_name] : [[$nearest findITerm CLK] getNet]}]
  $pin connect $leaf
  utl::info FLW 903 "Clock tree: $name clocked from [$leaf getName]."
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] delay_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
