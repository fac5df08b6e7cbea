# placed position and orientation of each macro, for the bank map
read_db $::env(MACRO_ODB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMin] - [$core xMin]) / $scale}] [expr {double([$box yMin] - [$core yMin]) / $scale}] \
    [$inst getPlacementStatus]]
}
if {![llength $rows]} {
  error "no macro in $::env(MACRO_ODB)"
}
puts "MACRO instance master orient die_x die_y core_x core_y status"
foreach row [lsort -index 3 -real $rows] {
  lassign $row name master orient x y cx cy status
  puts [format "MACRO %s %s %s %.3f %.3f %.3f %.3f %s" $name $master $orient $x $y $cx $cy $status]
}
