# Database of the two-chain pair

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(KS_PAIR_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
read_verilog $folder/pair.v
link_design pair
initialize_floorplan -die_area "0 0 20 20" -core_area "1 1 19 19" -site asap7sc7p5t

# mark the dont-touch cells that the test names
foreach name $::env(KS_PAIR_DONT_TOUCH) {
  set_dont_touch [get_cells $name]
}
write_db $folder/pair.odb
