# corners and libraries as the flow reads them, then the database and one mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}
set block [ord::get_db_block]

# every name in the constraints matches something
sta::redirect_string_begin
set status [catch {read_sdc $::env(CI_SDC)} message]
set text [sta::redirect_string_end]
puts $text
if {$status} {
  lappend failures "constraints: $message"
}
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}

# the instance that drives a net, or "" for a port
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# whether a register's clock passes a clock gate, through buffers and inverters
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the register that drives a net through buffers and inverters
proc launching_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# every endpoint is constrained and every register clocked. OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1, so in shift mode the
# gated registers, and the scan paths that start at them, read as unclocked.
# Sign-off times them, and they are noted here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set text [sta::redirect_string_end]
set gated 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    set name [string map {\\ ""} $endpoint]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} [file dirname $name]]]
    }
    set term [expr {$inst ne "NULL" ? [$inst findITerm [file tail $name]] : [$block findBTerm $name]}]
    set source [expr {$term ne "NULL" ? [launching_register [$term getNet]] : ""}]
    if {$::env(SIGNOFF_MODE) eq "shift" && (($inst ne "NULL" && [behind_clock_gate $inst])
        || ($source ne "" && [behind_clock_gate $source]))} {
      incr gated
      continue
    }
    lappend failures "unconstrained endpoint $endpoint"
  } elseif {[regexp -nocase {warning|error} $line] && ![regexp {unconstrained endpoints} $line]} {
    lappend failures "endpoints: $line"
  }
}
if {$gated} {
  puts "note: $gated endpoints behind clock gates held open by scan_en read as unclocked in OpenSTA"
}

# macros: placed for good, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# every supply pin on a supply net, and each supply net a grid that reaches its pins;
# cells are not on rows before legalization, so their rails are not traced here
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "CI place check failed on [file tail $::env(CI_SDC)]: [llength $failures] problems"
  exit 1
}
puts "CI place check passed on [file tail $::env(CI_SDC)]"
