# cell utilization and pin count in square bins of a placed database: the
# median, the fullest bins, and the column of bins at the east core edge
read_db $::env(CENSUS_ODB)
set bin [expr {[info exists ::env(CENSUS_BIN)] ? $::env(CENSUS_BIN) : 5.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [dict create]
set pins [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}] \
    [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]]
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) \
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) / ($bin * $bin)}]
  dict set pins $key [expr {([dict exists $pins $key] ? [dict get $pins $key] : 0) + [llength [$inst getITerms]]}]
}
if {![dict size $area]} {
  error "bin_census: no placed cells in $::env(CENSUS_ODB)"
}

# bins by utilization
set rows {}
dict for {key value} $area {
  lappend rows [list $value $key [dict get $pins $key]]
}

# the east column is the last one that lies at least half inside the core
set east [expr {int(([[$block getCoreArea] xMax] / double($dbu) - $bin / 2.0) / $bin)}]
set rows [lsort -real -decreasing -index 0 $rows]
set count [llength $rows]
puts [format "CENSUS bins %d of %.0f um, median utilization %.2f" $count $bin [lindex $rows [expr {$count / 2}] 0]]
foreach limit {0.9 0.8} {
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  puts "CENSUS over $limit: $over"
}
foreach row [lrange $rows 0 4] {
  lassign $row value key count_pins
  puts [format "CENSUS fullest x %.0f y %.0f: %.2f, %d pins" [expr {[lindex $key 0] * $bin}] [expr {[lindex $key 1] * $bin}] $value $count_pins]
}
set column [lsearch -all -inline -index {1 0} -exact $rows $east]
puts "CENSUS east column x [expr {$east * $bin}]: [join [lmap row [lrange $column 0 4] {format %.2f [lindex $row 0]}] {, }]"
