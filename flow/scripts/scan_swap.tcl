# the floorplan's timing repair runs before any stage sets these
set_dont_use $::env(DONT_USE_CELLS)

# every flop becomes its scan twin, with SE on scan_en and SI left for stitching
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refused {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    if {[regexp {^DFF} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master)"
    continue
  }

  # odb swaps only masters with equal pins, so the flop is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  error "flops with no scan twin: [lrange $refused 0 9]"
}
utl::info FLW 900 "Scan: $swapped flops swapped for scan flops."
