# router markers by the master of the cell under them, against each master's
# share of the cells: a master whose pins the router cannot reach stands out
read_db $::env(MARKER_ODB)
set layer_wanted $::env(MARKER_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by master, and by 1 um column and row
set cells [dict create]
array set grid {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {_ASAP7.*} [$master getName] {} name
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  dict incr cells $name
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
    lappend grid($x,[expr {[$box yMin] / $dbu}]) $inst
  }
}

# markers of one layer, by the masters of the cells that hold their centre
set hits [dict create]
set markers 0
set centres [open $::env(MARKER_CENTRES)]
while {[gets $centres line] >= 0} {
  lassign $line layer x_um y_um
  if {$layer ne $layer_wanted} {
    continue
  }
  incr markers
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set found {}
  foreach column [list [expr {$x / $dbu - 1}] [expr {$x / $dbu}]] {
    foreach row [list [expr {$y / $dbu - 1}] [expr {$y / $dbu}]] {
      if {![info exists grid($column,$row)]} {
        continue
      }
      foreach inst $grid($column,$row) {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          regsub {_ASAP7.*} [[$inst getMaster] getName] {} name
          if {$name ni $found} {
            lappend found $name
          }
        }
      }
    }
  }
  foreach name $found {
    dict incr hits $name
  }
}
close $centres
if {!$markers} {
  error "marker_cells: no $layer_wanted markers in $::env(MARKER_CENTRES)"
}

set total 0
dict for {name count} $cells {
  incr total $count
}
puts "MARKERS $layer_wanted $markers"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $hits] 0 15] {
  set population [dict get $cells $name]
  puts [format "MASTER %-12s markers %5d cells %6d (%4.1f%% of cells), %5.1f markers per 100 cells" \
    $name $count $population [expr {100.0 * $population / $total}] [expr {100.0 * $count / $population}]]
}
