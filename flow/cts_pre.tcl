# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins leave the net here and are hung on
# the register tree by cts_macros.tcl once the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "cts: macro [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if { [llength $::macro_clock_pins] != 21 } {
  error "cts: [llength $::macro_clock_pins] macro clock pins found, expected 21"
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
