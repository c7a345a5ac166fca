# Shift timing check

source [file join [file dirname [file normalize [info script]]] kupang.tcl]

# Read the pins to time, one instance, pin, role and clock pin a line.
proc ks::timing_pins {path} {
  ks::need_file $path "pin list"
  set file [open $path r]
  fconfigure $file -encoding utf-8
  set pins {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 2] ni {scan port data}} {
      close $file
      ks::fail 2 "pin list '$path' line $number is not instance, pin, role and clock pin"
    }
    lappend pins {*}$fields
  }
  close $file
  return $pins
}

proc ks::find_timing_pin {inst pin} {
  if {$pin eq "-"} {
    return [sta::find_pin $inst]
  }
  set found [sta::find_pin "$inst/$pin"]
  if {$found eq "NULL"} {
    set found [sta::find_pin "[ks::escaped $inst]/$pin"]
  }
  return $found
}

# Count the nets that carry routing and the nets that carry guides.
proc ks::routing_state {} {
  set wires 0
  set guides 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wires
    }
    if {[llength [$net getGuides]] > 0} {
      incr guides
    }
  }
  return [list $wires $guides]
}

proc ks::timing_parasitics {} {
  if {[ks::argument spef_fast] ne ""} {
    ks::read_parasitics
    return "parasitics from SPEF"
  }
  ks::reading "wire RC '[ks::argument wire_rc]'" [list source [ks::argument wire_rc]]
  lassign [ks::routing_state] wires guides
  if {$wires > 0 && $guides > 0} {
    if {[catch {estimate_parasitics -global_routing} message]} {
      ks::fail 1 "parasitics could not be estimated from the routing guides: $message"
    }
    return "parasitics estimated from global routing guides ($guides nets)"
  }
  if {[catch {estimate_parasitics -placement} message]} {
    ks::fail 1 "parasitics could not be estimated from placement: $message"
  }
  if {$wires > 0} {
    return "parasitics estimated from placement, since the routed database has no guides"
  }
  return "parasitics estimated from placement"
}

# Return the clocks that reach a clock pin, or none.
proc ks::clocks_at {pin} {
  set seen {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set tag [[$paths next] tag]
        set at [lsearch -glob $tag "(clock*"]
        if {$at >= 2} {
          set clock [lindex $tag [expr {$at - 2}]]
          if {$clock ni $seen} {
            lappend seen $clock
          }
        }
      }
      $paths finish
    }
  }
  if {[llength $seen] == 0} {
    return none
  }
  return [join [lsort $seen] ,]
}

# Time each listed pin: hold at the fast corner, and setup at the slow one on scan pins and ports.
proc ks::timing_pin_lines {pins} {
  set start [clock milliseconds]
  set lines {}
  set missing 0
  set untimed 0
  foreach {inst pin role clock_pin} $pins {
    set found [ks::find_timing_pin $inst $pin]
    if {$found eq "NULL"} {
      lappend lines [join [list missing $inst $pin] \t]
      incr missing
      continue
    }
    set hold [ks::worst_slack $found min fast]
    set setup -
    if {$role ne "data"} {
      set setup [ks::worst_slack $found max slow]
    }

    # Name the clocks at the register where a scan pin has no check.
    set clocks -
    if {$role eq "scan" && ($hold eq "null" || $setup eq "null")} {
      incr untimed
      set clocks none
      set clock [ks::find_timing_pin $inst $clock_pin]
      if {$clock ne "NULL"} {
        set clocks [ks::clocks_at $clock]
      }
    }
    lappend lines [join [list pin $inst $pin $role $hold $setup $clocks] \t]
  }
  ks::say "timed [expr {[llength $pins] / 4}] pins in [ks::elapsed $start] s, $untimed scan pins without a check, $missing not in the design"
  return $lines
}

# List every hold endpoint at the fast corner whose slack is not positive.
proc ks::hold_endpoint_lines {} {
  set start [clock milliseconds]
  set limit [expr {[sta::endpoint_count] + 1}]
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 0 \
    -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  set lines {}
  foreach end $ends {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      set place [list port [get_full_name $pin] -]
    } else {
      set place [list inst [ks::plain [get_full_name [$pin instance]]] [$pin port_name]]
    }
    set role [$end check_role]
    if {[$end is_output_delay]} {
      set role "output delay"
    } elseif {[$end is_gated_clock]} {
      set role "clock gating"
    } elseif {[$end is_path_delay]} {
      set role "min delay"
    }
    set slack [format %.4f [expr {[$end slack] * 1e9}]]
    lappend lines [join [list endpoint {*}$place $role $slack] \t]
  }
  ks::say "found [llength $lines] hold endpoints at the fast corner with no positive slack in [ks::elapsed $start] s"
  return $lines
}

proc ks::verify_timing {} {
  set start [clock milliseconds]
  set pins [ks::timing_pins [ks::argument pins]]
  ks::read_design

  # Build the shift view
  # The derates go in ahead of the SDC, so that the SDC's own derates are the ones timed.
  set view_start [clock milliseconds]
  set parasitics [ks::timing_parasitics]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set ::clock_tree_built 1
  ks::read_shift_sdc
  set_propagated_clock [all_clocks]
  ks::say "shift view with propagated clocks and $parasitics in [ks::elapsed $view_start] s"

  # Time the pins and the endpoints
  set timing_start [clock milliseconds]
  sta::find_timing_cmd 1
  sta::find_requireds
  ks::say "timed the design in [ks::elapsed $timing_start] s"
  set lines [list [join [list format "kupang-shift-timing 1"] \t] \
    [join [list parasitics $parasitics] \t]]
  lappend lines {*}[ks::timing_pin_lines $pins]
  lappend lines {*}[ks::hold_endpoint_lines]
  lappend lines [join [list end [llength $lines]] \t]

  # Write the result only once every query has run
  set path [ks::argument result]
  set file [open $path.partial w]
  fconfigure $file -encoding utf-8
  puts $file [join $lines \n]
  close $file
  file rename -force $path.partial $path
  ks::say "shift timing written in [ks::elapsed $start] s"
}

# Run the check
if {![info exists ::env(KS_ARGS)]} {
  puts "kupang-scan: error: KS_ARGS names no argument file"
  exit 2
}
source $::env(KS_ARGS)
set status 0
if {[catch {ks::verify_timing} message options]} {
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
