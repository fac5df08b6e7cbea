# placed boxes of a database for scripts/layout_picture.py: kind and box in database units
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# cells named by PICTURE_MARK (glob patterns) are drawn as markers, at least
# 3 um wide so that a single cell shows in a small picture
set marks [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : ""}]
set least [expr {3 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set marked 0
  foreach pattern $marks {
    if {[string match $pattern [$inst getName]]} {
      set marked 1
    }
  }
  if {$marked} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {max($least, [$box getDX], [$box getDY]) / 2}]
    puts $out "marker [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    continue
  }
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
