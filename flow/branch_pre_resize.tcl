# Port buffers after a branch's edit

# Buffer every port that the edit left without one
# The stock flow buffers ports during global placement, which a branch does
# not rerun, so ports that the edit gave loads or drivers (the scan ports)
# would meet logic directly. A port already behind its own buffer, an unread
# input, a tied output and a clock port are left alone.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BRANCH_PORT_BUFFER)]
if { $buffer_master eq "NULL" } {
  error "branch: no buffer cell $::env(BRANCH_PORT_BUFFER)"
}
foreach mterm [$buffer_master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  if { [$mterm getIoType] eq "INPUT" } {
    set buffer_in [$mterm getName]
  } else {
    set buffer_out [$mterm getName]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set core [$block getCoreArea]
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
  if { [llength $iterms] == 1 && [string match BUF* [lindex $masters 0]] } {
    continue
  }
  if { [$bterm getIoType] eq "OUTPUT" && [llength [lsearch -all -inline $masters TIE*]] > 0 } {
    continue
  }

  # Place the buffer at the port, pulled into the core
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set index [llength $added]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
  set buffered [odb::dbNet_create $block port_net_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Split the net at the buffer
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm $buffer_in] connect $net
    [$buffer findITerm $buffer_out] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm $buffer_in] connect $net
    [$buffer findITerm $buffer_out] connect $buffered
  }
  lappend added $name
}
global_connect
puts "branch: [llength $added] ports given a buffer: [join $added {, }]"
