# hand-off views of the final database; timing views are written one corner to a session,
# since with several corners loaded the fast view takes the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)
file mkdir $out

if {$::env(VIEWS_KIND) eq "timing"} {
  unset -nocomplain ::env(SCAN_EN_FREE)
  read_sdc $::env(VIEWS_SDC)

  # The timing model would count the ports' driving cell into every arc, which makes hold
  # at the next level look better than it is, so the drive is taken off for the views.
  set_drive 0 [all_inputs]

  if {![file exists $::env(VIEWS_SPEF)]} {
    error "views: no parasitics at $::env(VIEWS_SPEF)"
  }
  read_spef $::env(VIEWS_SPEF)
  # the file and library stem names the speed grade, whose core period the SDC read
  set corner [dict get {WC ss BC ff} $::env(CORNERS)]
  set stem $::env(VIEWS_STEM)
  write_timing_model -library_name ${stem}_$corner $out/${stem}_$corner.lib
  exit
}

# abstract, netlist and pin order
write_abstract_lef -bloat_occupied_layers $out/milarite_stlf.lef
write_verilog $out/milarite_stlf.v

set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - 1000} {
        set edge north
        set order $x
      } elseif {$y <= [$die yMin] + 1000} {
        set edge south
        set order $x
      } elseif {$x <= [$die xMin] + 1000} {
        set edge west
        set order [expr {-$y}]
      } else {
        set edge east
        set order [expr {-$y}]
      }
      set layer [[$box getTechLayer] getName]
      lappend rows [list $edge $order [$bterm getName] $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}
set file [open $out/milarite_stlf.pins.csv w]
puts $file "edge,position,pin,layer,x_um,y_um"
foreach edge {north east south west} {
  set position 0
  foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge order name layer x y
    puts $file "$edge,$position,$name,$layer,$x,$y"
    incr position
  }
}
close $file
