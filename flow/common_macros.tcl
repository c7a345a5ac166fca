# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set channel [expr { round($::env(LINK_MACRO_CHANNEL) * $dbu) }]
set logic_band [expr { round($::env(LINK_MACRO_LOGIC_BAND) * $dbu) }]

# Collect the macros by name
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] { lindex $entry 1 }]
if { [llength $macros] == 0 } {
  error "no macros to place"
}

# Choose one band along the bottom edge or two along the bottom and top
set height 0
foreach inst $macros {
  set height [expr { max($height, [[$inst getMaster] getHeight]) }]
}
if { 2 * $height + $logic_band <= [$core dy] && [llength $macros] > 1 } {
  set bottom_count [expr { ([llength $macros] + 1) / 2 }]
} else {
  set bottom_count [llength $macros]
}

# Place the macros from the right edge of the core towards the left
# Each macro is flush with its edge, and its pins (left edge, M4) face a
# channel of logic. The top band is mirrored about x, which keeps the pins on
# the left.
set index 0
set right [$core xMax]
foreach inst $macros {
  if { $index == $bottom_count } {
    set right [$core xMax]
  }
  set master [$inst getMaster]
  set x [expr { $right - [$master getWidth] }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  if { $index < $bottom_count } {
    set y [$core yMin]
    set orient R0
  } else {
    set y [expr { [$core yMax] - [$master getHeight] }]
    set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
    set orient MX
  }
  if { $x - $channel < [$core xMin] || $y < [$core yMin] } {
    error "[llength $macros] macros do not fit along the core edges: [$inst getName] falls outside"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s at (%.3f %.3f) to (%.3f %.3f) %s" [$inst getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }] $orient]
  set right [expr { $x - $channel }]
  incr index
}
