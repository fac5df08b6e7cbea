proc place_macro_row {master slots y} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {u_lookup(\d+)\W+u_way(\d+)\W} [$inst getName] -> pipe way]} {
      error "macro [$inst getName] names no lookup pipe and way"
    }
    dict set found $pipe,$way $inst
  }
  if {[dict size $found] != [llength $slots]} {
    error "found [dict size $found] $master, the row has [llength $slots] slots"
  }

  foreach slot $slots {
    lassign $slot pipe way x orient
    set inst [dict get $found $pipe,$way]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts "macro [$inst getName] at $x $y $orient"
  }
}

proc add_keepout {box} {
  create_blockage -region $box
}

# ports whose names match one of the patterns, in declaration order and bit order
proc ports_by_pattern {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set bases {}
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || $name in $names} {
        continue
      }
      regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
      if {$base ni $bases} {
        lappend bases $base
      }
      lappend bits [list $base [expr {$index eq "" ? -1 : $index}] $name]
    }
    foreach base $bases {
      set group [lsearch -all -inline -index 0 -exact $bits $base]
      foreach bit [lsort -integer -index 1 $group] {
        lappend names [lindex $bit 2]
      }
    }
  }
  return $names
}

proc track_pattern {layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [$layer getWidth]]
}

# spread the pins evenly over a span of one edge, alternating layers, each on a track
proc place_edge {side span layers names} {
  if {![llength $names]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set axis [expr {$side in {north south} ? "x" : "y"}]
  lassign $span from to
  set step [expr {($to - $from) / double([llength $names])}]

  foreach layer $layers {
    lassign [track_pattern $layer $axis] origin pitch width
    if {2 * abs($step) * $dbu < $pitch * [llength $layers]} {
      error "[llength $names] pins do not fit on $side between $from and $to um"
    }
    dict set tracks $layer [list $origin $pitch $width]
  }

  set length 0.4
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] origin pitch width
    set target [expr {($from + ($index + 0.5) * $step) * $dbu}]
    set track [expr {$origin + round(($target - $origin) / double($pitch)) * $pitch}]
    set along [expr {$track / double($dbu)}]
    set thick [expr {$width / double($dbu)}]
    set inset [expr {$length / 2.0}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $thick $length] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $inset}]]; set size [list $thick $length] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $along]; set size [list $length $thick] }
      west { set location [list [expr {[$die xMin] / double($dbu) + $inset}] $along]; set size [list $length $thick] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc place_block_pins {north_west north_east side_span south_span} {
  set vertical {M5 M7}
  set horizontal {M4 M6}
  set top_down [list [lindex $side_span 1] [lindex $side_span 0]]

  # north: load pipe 0 in the west half, pipe 1 in the east half, clock at the centre
  place_edge north $north_west $vertical [ports_by_pattern {ld0_* fwd0_*}]
  place_edge north $north_east $vertical [ports_by_pattern {fwd1_* ld1_*}]
  set centre [expr {([lindex $north_west 1] + [lindex $north_east 0]) / 2.0}]
  place_edge north [list [expr {$centre - 0.5}] [expr {$centre + 0.5}]] {M5} [ports_by_pattern {core_clk}]

  # west: store data, flush and head
  place_edge west $top_down $horizontal [ports_by_pattern {st0_* st1_* st_*}]

  # east: match vector and verdict by pipe, then byte, then slot
  place_edge east $top_down $horizontal [ports_by_pattern {mv0_* rv0_* mv1_* rv1_*}]

  # south centre: ring, resets and scan
  place_edge south $south_span $vertical [ports_by_pattern {ring_in_* ring_node_id* ring_rst_n ring_clk core_rst_n scan_en scan_in* scan_out* ring_out_*}]

  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "ports with no edge in the pin plan: [lrange $unplaced 0 9]"
  }
}
