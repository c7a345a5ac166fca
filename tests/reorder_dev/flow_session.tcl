# Flow session with the flow SDC loaded

source $::env(KS_SESSION_SETUP)
read_db $session(odb)
define_corners fast slow
foreach path $session(lib_fast) {
  read_liberty -corner fast $path
}
foreach path $session(lib_slow) {
  read_liberty -corner slow $path
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $session(sdc_flow_session)
source $session(kupang)

# Reorder, then check the left hops with no repair in between
set status [catch {ks::reorder_in_session [array get session]} message]
puts "session reorder status $status: $message"
set design [[ord::get_db_block] getName]
set check [list out $session(out)/check_left config $session(config) sdc_shift $session(sdc_shift) \
  chains $session(out)/$design.chains.json report $session(out)/$design.report.json \
  lef $session(lef) lib_fast $session(lib_fast) lib_slow $session(lib_slow) python $session(python)]
set status [catch {ks::check_left_in_session $check} message]
puts "session check status $status: $message"
