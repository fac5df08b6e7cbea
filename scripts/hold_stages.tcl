# Hold cells (instances named hold<n>) by master in each stage's database:
# after the clock tree's repair, after the global-route repair and final.
# Shows at which stage and with which cells the hold repair adds its cells.
proc fail {message} {
  puts "HOLD_STAGES FAIL: $message"
  exit 1
}
if {![info exists ::env(HOLD_STAGES_DBS)] || [llength $::env(HOLD_STAGES_DBS)] == 0} {
  fail "no databases given (HOLD_STAGES_DBS)"
}
set previous ""
foreach file $::env(HOLD_STAGES_DBS) {
  if {![file readable $file]} {
    fail "database $file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set counts [dict create]
  set total 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
      incr total
    }
  }
  odb::dbDatabase_destroy $db
  puts [format "HOLD_STAGES %-16s %-24s %6d" [file tail $file] total $total]
  foreach master [lsort [dict keys $counts]] {
    puts [format "HOLD_STAGES %-16s %-24s %6d" [file tail $file] $master [dict get $counts $master]]
  }
  set previous $total
}
if {$previous == 0} {
  fail "the last database, [file tail $file], has no hold cells"
}
