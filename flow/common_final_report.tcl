# Final report settings

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the drop analysis (PSM-0021).
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect the supply pins of dont-touch instances
# global_connect skips a dont-touch instance (ODB-0383), and the floorplan
# sets the dont-touch group before the grid is built, so those registers'
# supply pins were never joined to the supply nets. The flag is lifted for one
# global_connect and set again.
set link_held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend link_held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $link_held {
  $inst setDoNotTouch 1
}
set link_open 0
foreach inst $link_held {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr link_open
    }
  }
}
if { $link_open > 0 } {
  error "final: $link_open supply pins of dont-touch instances are still unconnected"
}
puts "final: supply pins of [llength $link_held] dont-touch instances connected"
