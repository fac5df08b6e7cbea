# placed boxes of a database for scripts/layout_picture.py: kind and box in database units
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } elseif {[$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
