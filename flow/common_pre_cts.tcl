# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# tree's trunks are routed.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets
# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers and costs many hold buffers. The pins are
# hung on the register tree once it is built.
set ::link_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "NULL" && [sta::is_clock $pin] } {
      lappend ::link_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the clock nets: [llength $::link_sram_clocks]"

# Lift dont-touch for the tree builder
# The tree builder cannot move a dont-touch register's clock pin to a leaf
# (ODB-0370), so the flag is cleared here and set again after the tree.
set ::link_dont_touch {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend ::link_dont_touch [$inst getName]
    $inst setDoNotTouch 0
  }
}
puts "Dont-touch lifted for the tree: [llength $::link_dont_touch] instances"
