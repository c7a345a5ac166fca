# Development design placement

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(KS_DEV_OUT)
set top $::env(KS_DEV_TOP)

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set pattern [expr {$group eq "SEQ" ? "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib" : "asap7sc7p5t_${group}_RVT_FF_nldm_*.lib.gz"}]
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/$pattern]] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Link the netlist
read_verilog $::env(KS_DEV_VERILOG)
link_design $top

# Floorplan
if {[info exists ::env(KS_DEV_SIZE)]} {
  set size $::env(KS_DEV_SIZE)
  initialize_floorplan -die_area "0 0 $size $size" -core_area "4 4 [expr {$size - 4}] [expr {$size - 4}]" -site asap7sc7p5t
} else {
  initialize_floorplan -utilization $::env(KS_DEV_UTIL) -aspect_ratio 1 -core_space 4 -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the macros along the left core edge
set core [$block getCoreArea]
set y [expr {[$core yMin] + 5 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  $inst setOrigin [expr {[$core xMin] + 5 * $dbu}] $y
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {2 * $dbu}] [expr {2 * $dbu}] [expr {2 * $dbu}] [expr {2 * $dbu}]
  set y [expr {$y + [[$inst getMaster] getHeight] + 10 * $dbu}]
}
cut_rows -halo_width_x 2 -halo_width_y 2

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R
place_pins -hor_layers M4 -ver_layers M5

# Place the cells
global_placement -density $::env(KS_DEV_DENSITY) -skip_io
detailed_placement
check_placement

write_db $out/$top.odb
write_verilog $out/$top.v
puts "placed $top: [llength [$block getInsts]] instances"
