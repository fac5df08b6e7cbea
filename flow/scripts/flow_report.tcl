# the placed block in functional mode, as sign-off reads it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cell census
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 taps 0 SL 0 L 0 R 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour
  dict incr counts $flavour
  switch -regexp -- $name {
    {^(SDF|DFF)} { dict incr counts flops }
    {^(BUF|HB)} { dict incr counts buffers }
    {^INV} { dict incr counts inverters }
    {^ICG} { dict incr counts clock_gates }
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "REPORT cells [dict get $counts cells] flops [dict get $counts flops] buffers [dict get $counts buffers] inverters [dict get $counts inverters] clock_gates [dict get $counts clock_gates] macros [dict get $counts macros] taps [dict get $counts taps]"
puts [format "REPORT vt SLVT %d (%.1f%%) LVT %d RVT %d" [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] [dict get $counts L] [dict get $counts R]]
puts [format "REPORT cell_area %.1f um2" [expr {$area / $dbu / $dbu}]]
puts [format "REPORT core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# setup at the slow corner, hold at both
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(CORNERS) {
  puts "REPORT $corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 20
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5
}
foreach group {core_clk ring_clk} {
  report_checks -scenes WC -path_delay max -path_group $group -group_path_count 3 -fields {fanout capacitance slew} -digits 1
}
