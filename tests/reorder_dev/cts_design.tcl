# Development design clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(KS_DEV_OUT)

# Read the kit and the stitched design
foreach group {INVBUF SEQ SIMPLE} {
  set pattern [expr {$group eq "SEQ" ? "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib" : "asap7sc7p5t_${group}_RVT_FF_nldm_*.lib.gz"}]
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/$pattern]] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(KS_DEV_ODB)
read_sdc $::env(KS_DEV_SDC)
source $platform/setRC.tcl

# Build the tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx8_ASAP7_75t_R
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Skew chosen registers
# Each listed register gets its own chain of clock buffers ahead of its clock
# pin, so that it captures late and the hop into it misses hold.
set block [ord::get_db_block]
set count 0
foreach {name stages} [expr {[info exists ::env(KS_DEV_SKEW)] ? $::env(KS_DEV_SKEW) : ""}] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no register $name to skew"
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] skew_buf_${count}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block skew_net_${count}_$stage]
    [$buffer findITerm Y] connect $net
  }
  $clock_pin connect $net
  incr count
}
puts "skewed $count registers"

# Mark the listed nets dont-touch
foreach name [expr {[info exists ::env(KS_DEV_DONT_TOUCH)] ? $::env(KS_DEV_DONT_TOUCH) : ""}] {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "no net $name to mark dont-touch"
  }
  $net setDoNotTouch 1
}

# Legalize and write
detailed_placement
check_placement
write_db $out/[$block getName].odb
puts "clock tree built on [$block getName]"
