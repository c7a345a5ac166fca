# Flow session stand-in for stitch_in_session

source $::env(KS_SESSION_SETUP)
read_db $session(odb)
define_corners fast slow
foreach path $session(lib_fast) {
  read_liberty -corner fast $path
}
foreach path $session(lib_slow) {
  read_liberty -corner slow $path
}
read_sdc $session(sdc_func)
source $session(kupang)
source $session(dump)

# Record the design, stitch, and record it again
dump_design $session(out)/before.txt
set status [catch {ks::stitch_in_session [array get session]} message]
puts "session stitch status $status: $message"
dump_design $session(out)/after.txt

# Time the functional mode to show the timer still follows the database
report_checks -path_delay max -format end
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
puts "clocks after: [lsort $names]"
