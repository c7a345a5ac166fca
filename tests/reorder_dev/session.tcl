# Flow session stand-in for reorder_in_session

source $::env(KS_SESSION_SETUP)
read_db $session(odb)
define_corners fast slow
foreach path $session(lib_fast) {
  read_liberty -corner fast $path
}
foreach path $session(lib_slow) {
  read_liberty -corner slow $path
}
read_sdc $session(sdc_shift)
source $session(kupang)
source $session(dump)

# Reorder in the session and record the design
set status [catch {ks::reorder_in_session [array get session]} message]
puts "session reorder status $status: $message"
dump_design $session(out)/after.txt
