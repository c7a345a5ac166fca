# Routed hop for the scan-wire test

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(KS_HOP_DIR)

# read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
read_verilog $folder/hop.v
link_design hop

# place the hop along a few rows
initialize_floorplan -die_area "0 0 30 30" -core_area "2 2 28 28" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x row} {a 4 2 f0 12 4 d1 8 6 d2 16 6 lockup 20 8 b 22 12 ob 10 14} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int((2 + $row * 0.27) * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# route
global_route
detailed_route -droute_end_iter 5
write_db $folder/hop.odb
write_def $folder/hop.def
