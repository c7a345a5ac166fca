# kupang-scan pass driver

source [file join [file dirname [file normalize [info script]]] kupang.tcl]

if {![info exists ::env(KS_ARGS)]} {
  puts "kupang-scan: error: KS_ARGS names no argument file"
  exit 2
}
source $::env(KS_ARGS)

set pass [ks::argument pass]
set status 0
if {$pass ni {stitch replay snapshot reorder hop_timing}} {
  puts "kupang-scan: error: unknown pass '$pass'"
  exit 2
}
if {[catch {ks::$pass} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "KUPANG"} {
    set status [lindex $code 1]
  } else {
    set status 1
    puts [dict get $options -errorinfo]
  }
  puts "kupang-scan: error: $message"
}
exit $status
