# the platform estimates clock wires at 51 ohm/um, the tree is routed near M5's 19
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a tree of their own, clocked well before the
# registers. Their clock pins leave its view here and join the register tree
# beside a register of the same clock net once the tree is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set siblings {}
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend siblings [[$iterm getInst] getName]
    }
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName] $siblings]
  $pin disconnect
}
utl::info FLW 902 "Clock tree: [llength $::sram_clocks] SRAM clock pins held back."
