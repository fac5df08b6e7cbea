source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "LEAKAGE FAIL: $message"
  exit 1
}

set odb $::env(LEAKAGE_ODB)
if {![file readable $odb]} {
  fail "database $odb is missing"
}
read_db $odb

# threshold-voltage mix of the standard cells
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    fail "[$inst getName] ([$master getName]) has no threshold-voltage suffix"
  }
  dict incr counts $flavour
  incr cells
}
if {$cells == 0} {
  fail "no standard cells in $odb"
}

# leakage at the typical corner needs no activity
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  fail "no Total line in report_power:\n$report"
}
set macro_leakage 0
if {[regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macro_leakage]} {
}
puts $report
puts [format "LEAKAGE %s: %.4f mW in all, %.4f mW in the SRAMs (TT, typical views)" \
  [file tail $odb] [expr {$leakage * 1e3}] [expr {$macro_leakage * 1e3}]]
puts [format "VT %s: %d cells, SLVT %d (%.2f%%), LVT %d, RVT %d" [file tail $odb] $cells \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
