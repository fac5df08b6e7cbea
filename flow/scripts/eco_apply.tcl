source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# the routed database with its patches, and the repair's swaps
set count 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getWidth] != [$master getWidth]} {
    error "ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
utl::info FLW 912 "ECO: $count swaps applied to the routed database."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
