# Partial placement blockages for global placement

# Add the blockages before global placement and remove them after it
# The same file serves as the hook before and after global placement. The
# blockages only hold the global placer back from a crowded region, so that
# the repairs after the tree find room there. Legalization and the later
# stages see none of them.
set block [ord::get_db_block]
if { [info exists ::place_blockages] } {
  foreach blockage $::place_blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "place_blockage: removed [llength $::place_blockages] blockages after global placement"
  unset ::place_blockages
} else {
  set ::place_blockages {}
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::env(LINK_PLACE_BLOCKAGES) {
    if { [llength $entry] != 5 } {
      error "place_blockage: '$entry' is not {x0 y0 x1 y1 max_density}"
    }
    lassign $entry x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block \
      [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
    $blockage setMaxDensity $density
    lappend ::place_blockages $blockage
    puts "place_blockage: ($x0 $y0) to ($x1 $y1) um at a maximum density of $density%"
  }
  if { [llength $::place_blockages] == 0 } {
    error "place_blockage: LINK_PLACE_BLOCKAGES lists no blockage"
  }
}
