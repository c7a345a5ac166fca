# Chain hop census

# Count, for each chain file given, the register-to-register wire between cell
# centres and the hops whose two registers take their clock from different
# nets. CHAIN_HOPS holds pairs of a database and a list of chain and instance
# names, one pair a line, tab-separated, in chain order.
foreach {odb_path order_path} $::env(CHAIN_HOPS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $order_path]
  set order [split [string trim [read $file]] "\n"]
  close $file

  set wire 0.0
  set changes 0
  set previous_chain ""
  foreach line $order {
    lassign [split $line \t] chain name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if { $inst eq "NULL" } {
      error "no instance $name in $odb_path"
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set net ""
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL" } {
        set net [[$iterm getNet] getName]
      }
    }
    if { $chain eq $previous_chain } {
      set wire [expr { $wire + abs($x - $previous_x) + abs($y - $previous_y) }]
      if { $net ne $previous_net } {
        incr changes
      }
    }
    set previous_chain $chain
    set previous_x $x
    set previous_y $y
    set previous_net $net
  }
  puts [format "%s: register-to-register wire %.1f um, hops between clock nets %d" \
    $order_path $wire $changes]
}
