# Routing gap on shift hold

source $::env(KS_TCL)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read both corners and the routed design
define_corners fast slow
foreach corner {fast slow} {
  foreach path $::env(KS_LIB_[string toupper $corner]) {
    read_liberty -corner $corner $path
  }
}
read_db $::env(KS_ODB)
set ::clock_tree_built 1
read_sdc $::env(KS_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# List the SI pin of every scan register
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend pins [sta::find_pin "[ks::plain [$inst getName]]/SI"]
  }
}
puts "measuring [llength $pins] SI pins"

proc hold_slacks {pins} {
  sta::find_timing_cmd 1
  sta::find_requireds
  set values {}
  foreach pin $pins {
    lappend values [ks::worst_slack $pin min fast]
  }
  return $values
}

# Time them with placement estimates, then with the extracted parasitics
source $platform/setRC.tcl
estimate_parasitics -placement
set estimated [hold_slacks $pins]
read_spef -corner fast $::env(KS_SPEF)
read_spef -corner slow $::env(KS_SPEF)
set routed [hold_slacks $pins]

set file [open $::env(KS_OUT) w]
foreach pin $pins first $estimated second $routed {
  puts $file "[get_full_name $pin] $first $second"
}
close $file
puts "wrote [llength $pins] pairs of hold slack to $::env(KS_OUT)"
