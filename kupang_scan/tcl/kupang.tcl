# kupang-scan database layer

package require json

namespace eval ks {
  variable arg
  variable config {}
  variable library {}
  variable block NULL
  variable mode apply
  variable edits 0
  variable stage begin
  variable line_number 0
  variable clocks {}
  variable added {}

  # Row capacity is checked in square bins of this size, each against its eight neighbours too.
  variable bin_dbu 10000

  variable edit_arity {
    ks::begin 2 ks::swap 3 ks::add_inst 5 ks::remove_inst 2 ks::add_net 1 ks::remove_net 1
    ks::connect 3 ks::disconnect 3 ks::connect_port 2 ks::disconnect_port 2
    ks::legalized 0 ks::place 4 ks::end 1
  }
}

# Messages and errors

proc ks::say {text} {
  puts "kupang-scan: $text"
  flush stdout
}

proc ks::fail {status text} {
  return -code error -errorcode [list KUPANG $status] $text
}

proc ks::reject {text} {
  variable line_number
  variable arg
  # A change list that does not fit the database is the planner's failure in a stitch pass and an input error in a replay.
  set status [expr {[info exists arg(pass)] && $arg(pass) eq "replay" ? 2 : 3}]
  ks::fail $status "change list line $line_number: $text"
}

proc ks::elapsed {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Inputs

proc ks::need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    ks::fail 2 "cannot read $what '$path'"
  }
}

proc ks::read_json {path what} {
  ks::need_file $path $what
  set file [open $path r]
  fconfigure $file -encoding utf-8
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} data]} {
    ks::fail 2 "$what '$path' is not valid JSON: $data"
  }
  return $data
}

proc ks::argument {name {default ""}} {
  variable arg
  if {[info exists arg($name)]} {
    return $arg($name)
  }
  return $default
}

proc ks::load_settings {} {
  variable config
  variable library
  set config [ks::read_json [ks::argument config_json] "scan configuration"]
  set data [ks::read_json [ks::argument library] "scan library"]
  if {![dict exists $data format] || [dict get $data format] ne "kupang-library 1"} {
    ks::fail 2 "scan library '[ks::argument library]' is not in the format kupang-library 1"
  }
  set library [dict get $data cells]
  foreach key {scan_enable} {
    if {![dict exists $config $key]} {
      ks::fail 2 "scan configuration has no '$key'"
    }
  }
}

proc ks::read_design {} {
  variable block
  set start [clock milliseconds]
  set odb [ks::argument odb]
  foreach path [concat [ks::argument lef] [ks::argument lib_fast] [ks::argument lib_slow]] {
    ks::need_file $path "input"
  }
  if {[llength [ks::argument lib_fast]] == 0 || [llength [ks::argument lib_slow]] == 0} {
    ks::fail 2 "Liberty for both the fast and the slow corner is required"
  }

  # Read both corners
  define_corners fast slow
  foreach corner {fast slow} {
    foreach path [ks::argument lib_$corner] {
      ks::reading "Liberty '$path'" [list read_liberty -corner $corner $path]
    }
  }

  # Read the database or DEF with its netlist
  if {$odb ne ""} {
    ks::need_file $odb "database"
    # The database carries its own technology and masters, so the LEFs are not read again.
    ks::reading "database '$odb'" [list read_db $odb]
  } else {
    set def [ks::argument def]
    set verilog [ks::argument verilog]
    ks::need_file $def "DEF"
    ks::need_file $verilog "Verilog netlist"
    foreach path [ks::argument lef] {
      ks::reading "LEF '$path'" [list read_lef $path]
    }
    ks::reading "Verilog '$verilog'" [list read_verilog $verilog]
    ks::reading "Verilog '$verilog'" [list link_design [ks::def_design_name $def]]
    # Read the floorplan and placement onto the linked netlist, because read_def -incremental after it crashes this OpenROAD.
    ks::reading "DEF '$def'" [list read_def -floorplan_initialize $def]
  }

  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    ks::fail 2 "no design in the database"
  }
  ks::say "read [$block getName] with [llength [$block getInsts]] instances in [ks::elapsed $start] s"
}

proc ks::reading {what command} {
  if {[catch {uplevel #0 $command} message]} {
    ks::fail 2 "cannot read $what: $message"
  }
}

proc ks::def_design_name {path} {
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> name]} {
      close $file
      return $name
    }
  }
  close $file
  ks::fail 2 "DEF '$path' names no design"
}

proc ks::read_parasitics {} {
  foreach corner {fast slow} {
    set path [ks::argument spef_$corner]
    if {$path ne ""} {
      ks::need_file $path "parasitics"
      ks::reading "parasitics '$path'" [list read_spef -corner $corner $path]
    }
  }
}

proc ks::read_shift_sdc {} {
  set path [ks::argument sdc_shift]
  ks::need_file $path "shift SDC"
  ks::reading "shift SDC '$path'" [list read_sdc $path]
}

# Names

# The database escapes brackets in instance names, so a plain name is tried both ways.
proc ks::plain {name} {
  string map {\\ {}} $name
}

proc ks::escaped {name} {
  string map {[ \\[ ] \\] / \\/} $name
}

proc ks::find_inst {name} {
  variable block
  variable inst_index
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set inst [$block findInst [ks::escaped $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![info exists inst_index]} {
    set inst_index [dict create]
    foreach inst [$block getInsts] {
      dict set inst_index [ks::plain [$inst getName]] [$inst getName]
    }
  }
  if {[dict exists $inst_index $name]} {
    return [$block findInst [dict get $inst_index $name]]
  }
  return NULL
}

proc ks::find_net {name} {
  variable block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [ks::escaped $name]]
  }
  return $net
}

proc ks::db_name {name} {
  if {[regexp {[][/]} $name]} {
    return [ks::escaped $name]
  }
  return $name
}

# JSON text

proc ks::q {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc ks::json_list {items} {
  return "\[[join $items ,]\]"
}

proc ks::json_bool {value} {
  expr {$value ? "true" : "false"}
}

# Library facts

proc ks::cell {master} {
  variable library
  if {[dict exists $library $master]} {
    return [dict get $library $master]
  }
  return {}
}

proc ks::cell_kind {master} {
  set cell [ks::cell $master]
  if {[dict exists $cell kind]} {
    return [dict get $cell kind]
  }
  return other
}

# Return the clock pin and the pin transition that a sequential cell acts on.
proc ks::clock_pin_of {master} {
  set cell [ks::cell $master]
  switch [dict get $cell kind] {
    flop {
      set pin [dict get $cell clock]
      set active [expr {[dict get $cell edge] eq "fall" ? "fall" : "rise"}]
    }
    latch {
      # A latch is reported by its closing edge, as a lockup latch is in the chain file.
      set pin [dict get $cell enable]
      set active [expr {[dict get $cell transparent] eq "high" ? "fall" : "rise"}]
    }
    clock_gate {
      set pin [dict get $cell clock]
      set active rise
      if {[dict exists $cell edge] && [dict get $cell edge] eq "fall"} {
        set active fall
      }
    }
    default {
      return {}
    }
  }
  return [list $pin $active]
}

proc ks::is_sequential {master} {
  expr {[ks::cell_kind $master] in {flop latch clock_gate}}
}

# Buffers and inverters on a clock path are passed when tracing back to a clock gate.
proc ks::is_repeater {master} {
  variable repeater
  if {![info exists repeater($master)]} {
    set kind [ks::cell_kind $master]
    if {$kind in {buffer inverter}} {
      set repeater($master) 1
    } else {
      set cell [sta::find_liberty_cell $master]
      set repeater($master) [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
  }
  return $repeater($master)
}

proc ks::constant_of {master pin} {
  variable constant
  set key $master/$pin
  if {![info exists constant($key)]} {
    set constant($key) ""
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL"} {
      set port [$cell find_liberty_port $pin]
      if {$port ne "NULL"} {
        set function [$port function]
        if {$function in {0 1}} {
          set constant($key) $function
        }
      }
    }
  }
  return $constant($key)
}

proc ks::net_constant {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  ks::constant_of [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]
}

# Clock gates

proc ks::gate_of_net {net} {
  variable gate_memo
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists gate_memo($key)]} {
    return $gate_memo($key)
  }
  set gate_memo($key) ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[ks::cell_kind $master] eq "clock_gate"} {
      set gate_memo($key) [ks::plain [$inst getName]]
    } elseif {[ks::is_repeater $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate_memo($key) [ks::gate_of_net [$iterm getNet]]
          break
        }
      }
    }
  }
  return $gate_memo($key)
}

# Shift clocks

proc ks::clock_from_port {name} {
  variable clock_port
  if {![info exists clock_port($name)]} {
    set clock_port($name) 0
    set clock [sta::find_clock $name]
    if {$clock ne "NULL"} {
      set sources [$clock sources]
      if {[llength $sources] > 0} {
        set clock_port($name) 1
        foreach pin $sources {
          if {![$pin is_top_level_port]} {
            set clock_port($name) 0
          }
        }
      }
    }
  }
  return $clock_port($name)
}

# Find the shift clock, edge and clock gate of every flop, latch and clock gate.
# The shift values go on the scan-enable pins of the registers, never on the port, because an ICG whose test enable is held at 1 passes no rising edge in OpenSTA.
proc ks::shift_clocks {{propagated 0}} {
  variable block
  variable config
  variable clocks
  set start [clock milliseconds]

  # Free the scan enable port
  set scan_enable [dict get $config scan_enable]
  if {[$block findBTerm $scan_enable] eq "NULL"} {
    ks::fail 2 "scan enable port '$scan_enable' is not in the design"
  }
  set port_pin [sta::get_port_pin [get_ports [list $scan_enable]]]
  if {[sta::pin_case_logic_value $port_pin] ne "X"} {
    ks::say "the case analysis on $scan_enable is released, and the registers' SE pins are held at 1 instead"
    unset_case_analysis [get_ports [list $scan_enable]]
  }

  # Hold the test controls
  if {[dict exists $config shift]} {
    dict for {name value} [dict get $config shift] {
      if {[$block findBTerm $name] eq "NULL"} {
        ks::fail 2 "test control '$name' is not a port of the design"
      }
      set_case_analysis $value [get_ports [list $name]]
    }
  }

  # Collect sequential instances and hold their SE pins
  set sequential {}
  set enable_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![ks::is_sequential $master]} {
      continue
    }
    lappend sequential $inst $master
    set cell [ks::cell $master]
    if {[dict exists $cell scan] && [dict get $cell scan] ni {null {}}} {
      set se [dict get $cell scan se]
      set iterm [$inst findITerm $se]
      if {$iterm ne "NULL" && [ks::net_constant [$iterm getNet]] ne ""} {
        continue
      }
      set pin [sta::find_pin "[ks::plain [$inst getName]]/$se"]
      if {$pin ne "NULL"} {
        lappend enable_pins $pin
      }
    }
  }
  if {[llength $enable_pins] > 0} {
    set_case_analysis 1 $enable_pins
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  sta::find_timing_cmd 1

  # Read the clocks at every clock pin
  set clocks [dict create]
  set gated_missing {}
  foreach {inst master} $sequential {
    set name [ks::plain [$inst getName]]
    lassign [ks::clock_pin_of $master] clock_pin active
    set iterm [$inst findITerm $clock_pin]
    set gate ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [ks::cell_kind $master] ne "clock_gate"} {
      set gate [ks::gate_of_net [$iterm getNet]]
    }
    set seen [dict create]
    set arrival [dict create]
    set pin [sta::find_pin "$name/$clock_pin"]
    if {$pin ne "NULL"} {
      foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $active max]
        while {[$paths has_next]} {
          set tag [[set path [$paths next]] tag]
          set at [lsearch -glob $tag "(clock*"]
          if {$at < 2} {
            continue
          }
          set clock [lindex $tag [expr {$at - 2}]]
          set edge [expr {[lindex $tag [expr {$at - 1}]] eq "^" ? "rise" : "fall"}]
          dict set seen $clock $edge 1
          if {$propagated} {
            set scene [lindex $tag 1]
            set value [expr {[$path arrival] * 1e9}]
            if {![dict exists $arrival $scene] || $value > [dict get $arrival $scene]} {
              dict set arrival $scene $value
            }
          }
        }
        $paths finish
      }
    }
    set record [dict create master $master gate $gate count [dict size $seen] arrival $arrival]
    if {[dict size $seen] == 0} {
      dict set record clock ""
      if {$gate ne ""} {
        lappend gated_missing $name
      }
    } else {
      set clock [lindex [lsort [dict keys $seen]] 0]
      set edges [dict keys [dict get $seen $clock]]
      dict set record clock $clock
      dict set record edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : ""}]
      dict set record from_port [ks::clock_from_port $clock]
    }
    dict set clocks $name $record
  }

  # Report the domains
  set census [dict create]
  dict for {name record} $clocks {
    set kind [ks::cell_kind [dict get $record master]]
    if {[dict get $record clock] eq ""} {
      set domain "no clock"
    } else {
      set domain "[dict get $record clock] [dict get $record edge]"
      if {[dict get $record count] > 1} {
        set domain "several clocks"
      }
    }
    dict incr census "$domain $kind"
  }
  foreach key [lsort [dict keys $census]] {
    ks::say [format "shift clock %-32s %6d" $key [dict get $census $key]]
  }
  ks::say "shift clocks of [dict size $clocks] sequential instances found in [ks::elapsed $start] s"
  if {[llength $gated_missing] > 0} {
    set shown [lrange $gated_missing 0 9]
    ks::fail 2 "[llength $gated_missing] registers behind a clock gate show no shift clock, for example [join $shown {, }]"
  }
  return $clocks
}

# Rows and free gaps

proc ks::row_gaps {} {
  variable block
  set rows {}
  set row_ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend rows [list [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] \
      [$box xMin] $y [$box xMax] [$box yMax]]
    lappend row_ys $y
  }
  set row_ys [lsort -integer -unique $row_ys]
  foreach y $row_ys {
    set busy($y) {}
  }

  # Mark every placed instance, macro halos and hard blockages as occupied
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    lappend boxes $x1 $y1 $x2 $y2
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set height [expr {[llength $rows] > 0 ? [lindex $rows 0 7] - [lindex $rows 0 5] : 1}]
  foreach {x1 y1 x2 y2} $boxes {
    set at [lsearch -sorted -integer -bisect $row_ys [expr {$y1 - $height}]]
    if {$at < 0} {
      set at 0
    }
    for {set i $at} {$i < [llength $row_ys]} {incr i} {
      set y [lindex $row_ys $i]
      if {$y >= $y2} {
        break
      }
      if {$y + $height > $y1} {
        lappend busy($y) [list $x1 $x2]
      }
    }
  }

  # Subtract the occupied spans from each row
  set result {}
  foreach row $rows {
    lassign $row name origin orient sites x1 y x2 y2
    set free {}
    set cursor $x1
    foreach span [lsort -integer -index 0 $busy($y)] {
      lassign $span a b
      if {$b <= $cursor || $a >= $x2} {
        continue
      }
      if {$a > $cursor} {
        lappend free [list $cursor $a]
      }
      if {$b > $cursor} {
        set cursor $b
      }
    }
    if {$cursor < $x2} {
      lappend free [list $cursor $x2]
    }
    lappend result [list $name $origin $orient $sites $y $free]
  }
  return $result
}

# Snapshot

# Find the registers and ports in a data pin's fan-in
# The walk stops after four cells or 64 nets, which is enough to see through
# reset gating and a bypass mux ahead of a synchronizer's first stage.
proc ks::data_sources {inst clocks} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set found {}
  set frontier [list [$iterm getNet]]
  array set seen {}
  set visited 0
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach net $frontier {
      set name [$net getName]
      if {[info exists seen($name)] || [incr visited] > 64} {
        continue
      }
      set seen($name) 1
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found "\[\"port\", [ks::q [$bterm getName]]\]"
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [ks::plain [$source getName]]
        if {[dict exists $clocks $source_name]} {
          lappend found "\[\"instance\", [ks::q $source_name]\]"
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend following [$input getNet]
          }
        }
      }
    }
    set frontier $following
  }
  return [lsort -unique $found]
}

proc ks::write_snapshot {path clocks {stage placed} {extra {}}} {
  variable block
  set start [clock milliseconds]
  set db [ord::get_db]
  set parts {}
  lappend parts "\"format\": \"kupang-snapshot 1\"" "\"design\": [ks::q [$block getName]]" \
    "\"stage\": [ks::q $stage]" "\"dbu_per_micron\": [$block getDbUnitsPerMicron]"

  # Die, core and site
  set die [$block getDieArea]
  lappend parts "\"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\]"
  set core [$block getCoreArea]
  lappend parts "\"core\": \[[$core xMin], [$core yMin], [$core xMax], [$core yMax]\]"
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    ks::fail 2 "the design has no rows"
  }
  set site [[lindex $rows 0] getSite]
  lappend parts "\"site\": {\"name\": [ks::q [$site getName]], \"width\": [$site getWidth], \"height\": [$site getHeight]}"

  # Rows with their free gaps
  set items {}
  foreach row [ks::row_gaps] {
    lassign $row name origin orient sites y free
    set gaps {}
    foreach gap $free {
      lappend gaps "\[[lindex $gap 0], [lindex $gap 1]\]"
    }
    lappend items "{\"name\": [ks::q $name], \"origin\": \[[join $origin {, }]\], \"orient\": [ks::q $orient], \"sites\": $sites, \"free\": [ks::json_list $gaps]}"
  }
  lappend parts "\"rows\": [ks::json_list $items]"

  # Masters
  set items {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      lappend items "[ks::q [$master getName]]: {\"width\": [$master getWidth], \"height\": [$master getHeight]}"
    }
  }
  lappend parts "\"masters\": {[join $items {, }]}"

  # Macros with their halos
  set items {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set widths {0 0 0 0}
    } else {
      set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend items "{\"name\": [ks::q [ks::plain [$inst getName]]], \"master\": [ks::q [$master getName]], \"bbox\": \[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\], \"halo\": \[[join $widths {, }]\]}"
  }
  lappend parts "\"macros\": [ks::json_list $items]"

  # Ports
  set nets {}
  set items {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name null
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set net_name [ks::q [ks::plain [$net getName]]]
      set nets_seen([$net getName]) $net
    }
    set location null
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set box [$bterm getBBox]
      set location "\[[expr {([$box xMin] + [$box xMax]) / 2}], [expr {([$box yMin] + [$box yMax]) / 2}]\]"
    }
    lappend items "{\"name\": [ks::q [$bterm getName]], \"direction\": [ks::q [string tolower [$bterm getIoType]]], \"net\": $net_name, \"location\": $location}"
  }
  lappend parts "\"ports\": [ks::json_list $items]"

  # Sequential instances
  set items {}
  dict for {name record} $clocks {
    set inst [ks::find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set nets_seen([$net getName]) $net
      lappend pins "[ks::q [[$iterm getMTerm] getName]]: [ks::q [ks::plain [$net getName]]]"
    }
    if {[dict get $record clock] eq ""} {
      set clock null
    } else {
      set edge [dict get $record edge]
      set clock "{\"name\": [ks::q [dict get $record clock]], \"edge\": [expr {$edge eq "" ? "null" : [ks::q $edge]}], \"count\": [dict get $record count], \"from_port\": [ks::json_bool [dict get $record from_port]]}"
    }
    set gate [dict get $record gate]
    set gate [expr {$gate eq "" ? "null" : [ks::q $gate]}]
    set arrival null
    if {[dict size [dict get $record arrival]] > 0} {
      set values {}
      dict for {scene value} [dict get $record arrival] {
        lappend values "[ks::q $scene]: [format %.4f $value]"
      }
      set arrival "{[join $values {, }]}"
    }
    set location [$inst getLocation]
    set sources [ks::data_sources $inst $clocks]
    lappend items "{\"name\": [ks::q $name], \"master\": [ks::q [dict get $record master]], \"location\": \[[join $location {, }]\], \"orient\": [ks::q [$inst getOrient]], \"dont_touch\": [ks::json_bool [$inst isDoNotTouch]], \"fixed\": [ks::json_bool [$inst isFixed]], \"pins\": {[join $pins {, }]}, \"clock\": $clock, \"gate\": $gate, \"arrival\": $arrival, \"sources\": \[[join $sources {, }]\]}"
  }
  lappend parts "\"instances\": [ks::json_list $items]"

  # Nets on those instances and the ports
  set items {}
  foreach key [lsort [array names nets_seen]] {
    set net $nets_seen($key)
    set driver null
    set loads {}
    set constant ""
    foreach iterm [$net getITerms] {
      set inst_name [ks::q [ks::plain [[$iterm getInst] getName]]]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver "\[$inst_name, [ks::q $pin]\]"
        set driver_master [[[$iterm getInst] getMaster] getName]
        set constant [ks::constant_of $driver_master $pin]
      } else {
        lappend loads "\[$inst_name, [ks::q $pin]\]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "\[\"PORT\", [ks::q [$bterm getName]]\]"
      } else {
        lappend loads "\[\"PORT\", [ks::q [$bterm getName]]\]"
      }
    }
    set text "[ks::q [ks::plain $key]]: {\"dont_touch\": [ks::json_bool [$net isDoNotTouch]], \"driver\": $driver, \"loads\": [ks::json_list $loads]"
    if {$constant ne ""} {
      append text ", \"constant\": $constant, \"driver_master\": [ks::q $driver_master]"
    }
    lappend items "$text}"
  }
  lappend parts "\"nets\": {[join $items {, }]}"
  lappend parts {*}$extra

  set file [open $path w]
  fconfigure $file -encoding utf-8 -translation lf
  puts $file "{[join $parts {, }]}"
  close $file
  ks::say "snapshot of [dict size $clocks] sequential instances and [llength $items] nets written in [ks::elapsed $start] s"
}

# Change list state
#
# In check mode every edit is made to a shadow of the database, so that later lines see the earlier ones.

proc ks::reset_changes {mode_name} {
  variable mode $mode_name
  variable edits 0
  variable stage begin
  variable added {}
  variable shadow_master
  variable shadow_pin
  variable shadow_port
  variable shadow_net
  variable shadow_location
  variable shadow_added
  variable net_added
  variable demand
  array unset shadow_master
  array unset shadow_added
  array unset shadow_pin
  array unset shadow_port
  array unset shadow_net
  array unset shadow_location
  array unset net_added
  array unset demand
}

proc ks::master_of {name} {
  variable shadow_master
  if {[info exists shadow_master($name)]} {
    return $shadow_master($name)
  }
  set inst [ks::find_inst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc ks::pin_net {name pin} {
  variable shadow_pin
  variable shadow_added
  if {[info exists shadow_pin($name/$pin)]} {
    return $shadow_pin($name/$pin)
  }
  if {[info exists shadow_added($name)]} {
    return ""
  }
  set inst [ks::find_inst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [ks::plain [[$iterm getNet] getName]]
}

proc ks::port_net {name} {
  variable shadow_port
  variable block
  if {[info exists shadow_port($name)]} {
    return $shadow_port($name)
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [ks::plain [[$bterm getNet] getName]]
}

proc ks::net_exists {name} {
  variable shadow_net
  if {[info exists shadow_net($name)]} {
    return $shadow_net($name)
  }
  expr {[ks::find_net $name] ne "NULL"}
}

proc ks::master_pins {master_name} {
  variable master_pin_memo
  if {![info exists master_pin_memo($master_name)]} {
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
      }
    }
    set master_pin_memo($master_name) $pins
  }
  return $master_pin_memo($master_name)
}

proc ks::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    ks::reject "no master $name in the libraries"
  }
  return $master
}

proc ks::location_of {name} {
  variable shadow_location
  if {[info exists shadow_location($name)]} {
    return $shadow_location($name)
  }
  return [[ks::find_inst $name] getLocation]
}

proc ks::add_demand {location width} {
  variable demand
  variable bin_dbu
  lassign $location x y
  set key "[expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]"
  if {![info exists demand($key)]} {
    set demand($key) 0
  }
  incr demand($key) $width
}

proc ks::sequence {allowed} {
  variable stage
  if {$stage ni $allowed} {
    ks::reject "edit out of order (after [string map {begin ks::begin edits ks::begin legalized ks::legalized ended ks::end} $stage])"
  }
}

proc ks::check_dont_touch_net {name} {
  set net [ks::find_net $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    ks::reject "net $name is dont-touch"
  }
}

# Change list procedures

proc ks::begin {design pass} {
  variable mode
  variable block
  variable stage
  ks::sequence begin
  if {[$block getName] ne $design} {
    ks::reject "the change list is for $design, the database holds [$block getName]"
  }
  set stage edits
}

proc ks::swap {name old new} {
  variable mode
  variable edits
  variable shadow_master
  variable block
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    set master [ks::master_of $name]
    if {$master eq ""} {
      ks::reject "no instance $name to swap"
    }
    if {$master ne $old} {
      ks::reject "$name has master $master, not $old"
    }
    set new_master [ks::find_master $new]
    set new_pins [ks::master_pins $new]
    foreach pin [ks::master_pins $old] {
      if {[ks::pin_net $name $pin] ne "" && $pin ni $new_pins} {
        ks::reject "$new has no pin $pin for the net on $name/$pin"
      }
    }
    set width [expr {[$new_master getWidth] - [[ks::find_master $old] getWidth]}]
    ks::add_demand [ks::location_of $name] $width
    set shadow_master($name) $new
    return
  }

  set inst [ks::find_inst $name]
  set master [ks::find_master $new]
  set old_terms [lsort [ks::master_pins $old]]
  if {$old_terms eq [lsort [ks::master_pins $new]]} {
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      ks::fail 1 "swapMaster of $name to $new failed"
    }
    $inst setDoNotTouch $dont_touch
    return
  }

  # Recreate the instance, because odb swaps only between masters with the same pins
  set db_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set module [$inst getModule]
  set source [$inst getSourceType]
  set connections {}
  set held_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] $net
    if {[$net isDoNotTouch]} {
      lappend held_nets $net
      $net setDoNotTouch 0
    }
  }
  if {$dont_touch} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set inst [odb::dbInst_create $block $master $db_name 0 $module]
  } else {
    set inst [odb::dbInst_create $block $master $db_name]
  }
  if {$inst eq "NULL"} {
    ks::fail 1 "could not create $name as $new"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus [expr {$status in {NONE UNPLACED} ? "PLACED" : $status}]
  $inst setSourceType $source
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$region ne "NULL" && [$inst getRegion] ne $region} {
    $region addInst $inst
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  if {$dont_touch} {
    $inst setDoNotTouch 1
  }
}

proc ks::add_inst {name master_name x y orient} {
  variable mode
  variable edits
  variable shadow_master
  variable shadow_added
  variable shadow_location
  variable block
  ks::sequence edits
  incr edits
  if {![string is integer -strict $x] || ![string is integer -strict $y]} {
    ks::reject "location of $name is not in database units"
  }
  if {$orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    ks::reject "unknown orientation $orient"
  }
  if {$mode eq "check"} {
    if {[ks::master_of $name] ne ""} {
      ks::reject "instance $name exists"
    }
    set master [ks::find_master $master_name]
    set shadow_master($name) $master_name
    set shadow_added($name) 1
    set shadow_location($name) [list $x $y]
    ks::add_demand [list $x $y] [$master getWidth]
    return
  }
  set inst [odb::dbInst_create $block [ks::find_master $master_name] [ks::db_name $name]]
  if {$inst eq "NULL"} {
    ks::fail 1 "could not create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ks::added [$inst getName]
}

proc ks::remove_inst {name master_name} {
  variable mode
  variable edits
  variable shadow_master
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    set master [ks::master_of $name]
    if {$master eq ""} {
      ks::reject "no instance $name to remove"
    }
    if {$master ne $master_name} {
      ks::reject "$name has master $master, not $master_name"
    }
    foreach pin [ks::master_pins $master] {
      if {[ks::pin_net $name $pin] ne ""} {
        ks::reject "$name/$pin is still connected"
      }
    }
    ks::add_demand [ks::location_of $name] [expr {-[[ks::find_master $master] getWidth]}]
    set shadow_master($name) ""
    return
  }
  set inst [ks::find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
}

proc ks::add_net {name} {
  variable mode
  variable edits
  variable shadow_net
  variable block
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    if {[ks::net_exists $name]} {
      ks::reject "net $name exists"
    }
    set shadow_net($name) 1
    return
  }
  if {[odb::dbNet_create $block [ks::db_name $name]] eq "NULL"} {
    ks::fail 1 "could not create net $name"
  }
}

proc ks::remove_net {name} {
  variable mode
  variable edits
  variable shadow_net
  variable shadow_pin
  variable shadow_port
  variable net_added
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    if {![ks::net_exists $name]} {
      ks::reject "no net $name to remove"
    }
    set net [ks::find_net $name]
    set members {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend members [ks::plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        if {[ks::port_net [$bterm getName]] eq $name} {
          ks::reject "net $name is still on port [$bterm getName]"
        }
      }
    }
    if {[info exists net_added($name)]} {
      lappend members {*}$net_added($name)
    }
    foreach {inst pin} $members {
      if {[ks::master_of $inst] ne "" && [ks::pin_net $inst $pin] eq $name} {
        ks::reject "net $name still has pin $inst/$pin"
      }
    }
    foreach {port value} [array get shadow_port] {
      if {$value eq $name} {
        ks::reject "net $name is still on port $port"
      }
    }
    set shadow_net($name) 0
    return
  }
  set net [ks::find_net $name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  odb::dbNet_destroy $net
}

proc ks::connect {name pin net_name} {
  variable mode
  variable edits
  variable shadow_pin
  variable net_added
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    set master [ks::master_of $name]
    if {$master eq ""} {
      ks::reject "no instance $name"
    }
    if {$pin ni [ks::master_pins $master]} {
      ks::reject "$master has no pin $pin"
    }
    set current [ks::pin_net $name $pin]
    if {$current ne ""} {
      ks::reject "$name/$pin is already on $current"
    }
    if {![ks::net_exists $net_name]} {
      ks::reject "no net $net_name"
    }
    ks::check_dont_touch_net $net_name
    set shadow_pin($name/$pin) $net_name
    lappend net_added($net_name) $name $pin
    return
  }
  [[ks::find_inst $name] findITerm $pin] connect [ks::find_net $net_name]
}

proc ks::disconnect {name pin net_name} {
  variable mode
  variable edits
  variable shadow_pin
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    if {[ks::master_of $name] eq ""} {
      ks::reject "no instance $name"
    }
    set current [ks::pin_net $name $pin]
    if {$current ne $net_name} {
      ks::reject "$name/$pin is on '$current', not $net_name"
    }
    ks::check_dont_touch_net $net_name
    set shadow_pin($name/$pin) ""
    return
  }
  [[ks::find_inst $name] findITerm $pin] disconnect
}

proc ks::connect_port {port net_name} {
  variable mode
  variable edits
  variable shadow_port
  variable block
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    if {[$block findBTerm $port] eq "NULL"} {
      ks::reject "no port $port"
    }
    set current [ks::port_net $port]
    if {$current ne ""} {
      ks::reject "port $port is already on $current"
    }
    if {![ks::net_exists $net_name]} {
      ks::reject "no net $net_name"
    }
    ks::check_dont_touch_net $net_name
    set shadow_port($port) $net_name
    return
  }
  [$block findBTerm $port] connect [ks::find_net $net_name]
}

proc ks::disconnect_port {port net_name} {
  variable mode
  variable edits
  variable shadow_port
  variable block
  ks::sequence edits
  incr edits
  if {$mode eq "check"} {
    if {[$block findBTerm $port] eq "NULL"} {
      ks::reject "no port $port"
    }
    set current [ks::port_net $port]
    if {$current ne $net_name} {
      ks::reject "port $port is on '$current', not $net_name"
    }
    ks::check_dont_touch_net $net_name
    set shadow_port($port) ""
    return
  }
  [$block findBTerm $port] disconnect
}

proc ks::legalized {} {
  variable stage
  ks::sequence edits
  set stage legalized
}

proc ks::place {name x y orient} {
  variable mode
  variable edits
  ks::sequence legalized
  incr edits
  if {![string is integer -strict $x] || ![string is integer -strict $y]} {
    ks::reject "location of $name is not in database units"
  }
  if {$orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    ks::reject "unknown orientation $orient"
  }
  if {$mode eq "check"} {
    if {[ks::master_of $name] eq ""} {
      ks::reject "no instance $name to place"
    }
    return
  }
  set inst [ks::find_inst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  if {![$inst isPlaced]} {
    $inst setPlacementStatus PLACED
  }
}

proc ks::end {count} {
  variable edits
  variable stage
  ks::sequence {edits legalized}
  if {$count != $edits} {
    ks::reject "ks::end counts $count edits, the list holds $edits"
  }
  set stage ended
}

# Check the free row width near every edit against the width that the edits add there.
proc ks::check_capacity {} {
  variable demand
  variable bin_dbu
  if {[array size demand] == 0} {
    return
  }
  foreach row [ks::row_gaps] {
    set y [lindex $row 4]
    set by [expr {$y / $bin_dbu}]
    foreach gap [lindex $row 5] {
      lassign $gap x1 x2
      while {$x1 < $x2} {
        set bx [expr {$x1 / $bin_dbu}]
        set edge [expr {min($x2, ($bx + 1) * $bin_dbu)}]
        set key "$bx $by"
        if {![info exists free($key)]} {
          set free($key) 0
        }
        incr free($key) [expr {$edge - $x1}]
        set x1 $edge
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach key [array names demand] {
    if {$demand($key) <= 0} {
      continue
    }
    lassign $key bx by
    set need 0
    set have 0
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set near "[expr {$bx + $dx}] [expr {$by + $dy}]"
        if {[info exists demand($near)]} {
          incr need $demand($near)
        }
        if {[info exists free($near)]} {
          incr have $free($near)
        }
      }
    }
    if {$need > $have} {
      set x [format %.1f [expr {double($bx * $bin_dbu) / $dbu}]]
      set y [format %.1f [expr {double($by * $bin_dbu) / $dbu}]]
      ks::fail [expr {[ks::argument pass] eq "replay" ? 2 : 3}] \
        "row capacity: the edits near ($x, $y) um add [format %.2f [expr {double($need) / $dbu}]] um of cells where [format %.2f [expr {double($have) / $dbu}]] um of rows are free"
    }
  }
}

# Read a change list as words, so that names with brackets need no quoting.
proc ks::read_changes {path} {
  variable edit_arity
  ks::need_file $path "change list"
  set file [open $path r]
  fconfigure $file -encoding utf-8
  set text [read $file]
  close $file
  set lines [split $text \n]
  if {[lindex $lines 0] ne "# kupang-scan change list 1"} {
    ks::fail 2 "'$path' does not begin with '# kupang-scan change list 1'"
  }
  set commands {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count]} {
      ks::fail 2 "change list line $number cannot be read: $line"
    }
    set name [lindex $line 0]
    if {![dict exists $edit_arity $name]} {
      ks::fail 2 "change list line $number: unknown procedure $name"
    }
    if {$count - 1 != [dict get $edit_arity $name]} {
      ks::fail 2 "change list line $number: $name takes [dict get $edit_arity $name] arguments"
    }
    lappend commands $number $line
  }
  return $commands
}

proc ks::run_changes {commands mode_name} {
  variable line_number
  ks::reset_changes $mode_name
  foreach {number command} $commands {
    set line_number $number
    [lindex $command 0] {*}[lrange $command 1 end]
  }
}

# Check the whole list against a shadow of the database, then apply it.
proc ks::apply_changes {path {require_end 0}} {
  variable stage
  variable edits
  set start [clock milliseconds]
  set commands [ks::read_changes $path]
  ks::run_changes $commands check
  if {$stage eq "begin"} {
    ks::reject "the change list has no ks::begin"
  }
  if {$require_end && $stage ne "ended"} {
    ks::reject "the change list has no ks::end"
  }
  if {!$require_end && $stage ni {legalized}} {
    ks::reject "the change list must end at ks::legalized"
  }
  ks::check_capacity
  ks::say "change list checked: $edits edits in [ks::elapsed $start] s"
  set start [clock milliseconds]
  ks::run_changes $commands apply
  ks::say "change list applied in [ks::elapsed $start] s"
  return $edits
}

# Legalization

proc ks::positions {} {
  variable block
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  return $result
}

# With lock set, only the instances that the change list added may move.
proc ks::legalize {changes_path {lock 0}} {
  variable edits
  variable added
  variable block
  set start [clock milliseconds]
  set before [ks::positions]
  set held {}
  if {$lock} {
    foreach name $added {
      set new($name) 1
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new([$inst getName])]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Let the neighbours move where the held rows leave a new cell no legal site.
  # The change list records every instance that moved.
  if {$failed && $lock} {
    ks::say "legalization with the other instances held failed, so neighbours may move: $message"
    set failed [catch {detailed_placement} message]
  }
  if {$failed} {
    ks::fail 3 "legalization failed: $message"
  }
  if {[catch {check_placement} message]} {
    ks::fail 3 "placement is not legal after legalization: $message"
  }
  set after [ks::positions]
  set lines {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend lines [list ks::place [ks::plain $name] {*}$place]
    }
  }
  set count [expr {$edits + [llength $lines]}]
  set file [open $changes_path a]
  fconfigure $file -encoding utf-8 -translation lf
  foreach line [lsort $lines] {
    puts $file $line
  }
  puts $file [list ks::end $count]
  close $file
  ks::say "legalized in [ks::elapsed $start] s: [llength $lines] instances moved"
  return [llength $lines]
}

proc ks::write_results {out} {
  variable block
  set design [$block getName]
  write_db [file join $out $design.odb]
  write_verilog [file join $out $design.v]
  ks::say "wrote $design.odb and $design.v"
}

# Planner

proc ks::run_planner {snapshot out} {
  set command [list [ks::argument python] -m kupang_scan plan [ks::argument pass] \
    --snapshot $snapshot --library [ks::argument library] --config [ks::argument config] --out $out]
  if {[ks::argument previous] ne ""} {
    lappend command --previous [ks::argument previous]
  }
  if {[ks::argument keep_order_margin] ne ""} {
    lappend command --keep-order-margin [ks::argument keep_order_margin]
  }
  if {[ks::argument chains] ne ""} {
    lappend command --chains [ks::argument chains]
  }
  if {[ks::argument flow_hold_repair 0]} {
    lappend command --flow-hold-repair
  }
  if {[ks::argument flow_view] ne ""} {
    lappend command --flow-view [ks::argument flow_view]
  }
  ks::say "planning: [join $command { }]"
  set start [clock milliseconds]
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
      ks::fail [expr {$status in {2 3} ? $status : 1}] "the planner stopped with status $status"
    }
    ks::fail 1 "the planner could not be run: $message"
  }
  ks::say "planned in [ks::elapsed $start] s"
}

# Shift view after the clock tree

# Read the parasitics and the shift SDC with the tree built, and derate cells and nets.
proc ks::shift_view {} {
  variable parasitics
  set start [clock milliseconds]
  ks::view_parasitics

  # The SDC may key its latency settings on this flag, as a flow's does after the tree.
  set ::clock_tree_built 1
  ks::read_shift_sdc
  set_timing_derate -early -cell_delay -net_delay 0.95
  set_timing_derate -late -cell_delay -net_delay 1.05
  ks::say "shift view with propagated clocks, 5% derates and $parasitics in [ks::elapsed $start] s"
}

proc ks::view_parasitics {} {
  variable parasitics
  if {[ks::argument spef_fast] ne ""} {
    ks::read_parasitics
    set parasitics "parasitics from SPEF"
  } else {
    set wire_rc [ks::argument wire_rc]
    ks::reading "wire RC '$wire_rc'" [list source $wire_rc]

    # Stop where the file leaves a kind of wire at zero, which would time every hop as
    # if it had no wire. A file that sets the clock layer alone does this.
    foreach corner {fast slow} {
      set scene [sta::find_scene $corner]
      foreach {kind name} {signal signal clk clock} {
        if {[est::wire_${kind}_resistance $scene] <= 0 || [est::wire_${kind}_capacitance $scene] <= 0} {
          ks::fail 2 "wire RC '$wire_rc' leaves the $name wires of the $corner corner without resistance or capacitance"
        }
      }
    }
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement with the wire RC of $wire_rc"
  }
}

# Read the flow's own SDC with the tree built, and nothing of the layer's own.
# The flow's derates and exceptions are what its hold repair sees, so none are added here.
proc ks::flow_view {} {
  variable parasitics
  set start [clock milliseconds]
  ks::view_parasitics
  set ::clock_tree_built 1
  set path [ks::argument sdc_flow]
  ks::need_file $path "flow SDC"
  ks::reading "flow SDC '$path'" [list read_sdc $path]
  ks::say "flow view with the flow's own constraints and $parasitics in [ks::elapsed $start] s"
}

# Return every hop of the chains, from the scan-in port to the scan-out port, as from, to and
# the capturing pin, which is empty at the scan-out port.
proc ks::chain_hops {path} {
  set data [ks::read_json $path "chain file"]
  if {![dict exists $data format] || [dict get $data format] ne "kupang-chains 1"} {
    ks::fail 2 "chain file '$path' is not in the format kupang-chains 1"
  }
  set hops {}
  foreach chain [dict get $data chains] {
    set previous [dict get $chain scan_in]
    foreach cell [dict get $chain cells] {
      set name [dict get $cell inst]
      if {$previous ne ""} {
        lappend hops $previous $name [dict get $cell si]
      }
      set previous $name
    }
    lappend hops $previous [dict get $chain scan_out] ""
  }
  return $hops
}

# Return the worst slack of one corner at a pin in nanoseconds, or null.
proc ks::worst_slack {pin min_max scene} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $scene} {
          continue
        }

        # Skip the timer's infinite slack, which a path with no check carries.
        set slack [$path slack]
        if {abs($slack) < 1e-3 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      $paths finish
    }
  }
  if {$worst eq ""} {
    return null
  }
  format %.4f [expr {$worst * 1e9}]
}

# Time every hop at its capturing pin: hold at the fast corner, setup at the slow one.
proc ks::hop_slacks {hops} {
  set start [clock milliseconds]
  sta::find_timing_cmd 1
  sta::find_requireds
  set items {}
  set untimed 0
  foreach {from to pin_name} $hops {
    if {$pin_name eq ""} {
      set ports [get_ports -quiet [list $to]]
      set pin [expr {[llength $ports] == 1 ? [sta::get_port_pin [lindex $ports 0]] : "NULL"}]
    } else {
      set pin [sta::find_pin "$to/$pin_name"]
    }
    if {$pin eq "NULL"} {
      ks::fail 2 "the chain file names pin $to/$pin_name, which the design does not have"
    }
    set hold [ks::worst_slack $pin min fast]
    set setup [ks::worst_slack $pin max slow]
    if {$hold eq "null"} {
      incr untimed
    }
    lappend items "{\"from\": [ks::q $from], \"to\": [ks::q $to], \"hold_fast\": $hold, \"setup_slow\": $setup}"
  }
  ks::say "timed [llength $items] hops in [ks::elapsed $start] s, $untimed without a hold check"
  return $items
}

# Time listed hops one by one: the worst slack at the capturing pin, and the
# hold path that starts at the launching register. A hop whose launching
# register reaches the pin through no hold check has no such path.
proc ks::hop_paths {hops} {
  set start [clock milliseconds]
  sta::find_timing_cmd 1
  sta::find_requireds

  # Take the worst slacks first
  # A filtered search of find_timing_paths leaves its tags in the graph, and
  # the path iterators then return slacks of the filtered search.
  set worst {}
  foreach {from to pin_name} $hops {
    set pin [sta::find_pin "$to/$pin_name"]
    if {$pin eq "NULL"} {
      ks::fail 2 "hop into $to/$pin_name: the design has no such pin"
    }
    if {[sta::find_instance $from] eq "NULL"} {
      ks::fail 2 "hop from $from: the design has no such instance"
    }
    lappend worst [ks::worst_slack $pin min fast] [ks::worst_slack $pin max slow]
  }

  # Find the hold path from each launching register
  set items {}
  set untimed 0
  foreach {from to pin_name} $hops {hold setup} $worst {
    set pin [sta::find_pin "$to/$pin_name"]
    set launch [sta::find_instance $from]
    set from_launch null
    set check false
    set paths [find_timing_paths -from [list $launch] -to [list $pin] -path_delay min -scenes fast]
    if {[llength $paths] > 0} {
      set path_end [lindex $paths 0]
      set check [expr {[$path_end is_check] ? "true" : "false"}]
      set from_launch [format %.4f [expr {[$path_end slack] * 1e9}]]
    }
    if {$check ne "true"} {
      incr untimed
    }
    lappend items "{\"from\": [ks::q $from], \"to\": [ks::q $to], \"pin\": [ks::q $pin_name], \"hold_fast\": $hold, \"setup_slow\": $setup, \"hold_from_launch\": $from_launch, \"hold_check\": $check}"
  }
  ks::say "timed [llength $items] listed hops in [ks::elapsed $start] s, $untimed without a hold check from their launching register"
  return $items
}

# Read a hop list, as written by the Python side, into from, to and pin triples.
proc ks::listed_hops {path} {
  set data [ks::read_json $path "hop list"]
  if {![dict exists $data format] || [dict get $data format] ne "kupang-hops 1"} {
    ks::fail 2 "hop list '$path' is not in the format kupang-hops 1"
  }
  set hops {}
  foreach hop [dict get $data hops] {
    lappend hops [dict get $hop from] [dict get $hop to] [dict get $hop pin]
  }
  return $hops
}

proc ks::own_names {} {
  variable block
  set nets {}
  set insts {}
  foreach net [$block getNets] {
    if {[string match ks_* [$net getName]]} {
      lappend nets [ks::q [ks::plain [$net getName]]]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ks_* [$inst getName]]} {
      lappend insts [ks::q [ks::plain [$inst getName]]]
    }
  }
  return "\"own_names\": {\"nets\": [ks::json_list $nets], \"instances\": [ks::json_list $insts]}"
}

# Cells that are not sequential but share a name with a word of a SCANDEF
proc ks::named_cells {path clocks} {
  variable block
  if {[catch {open $path r} file]} {
    ks::fail 2 "cannot read previous SCANDEF '$path': $file"
  }
  set text [read $file]
  close $file
  regsub -all {#[^\n]*} $text { } text
  foreach word [regexp -all -inline {\S+} $text] {
    set words([ks::plain $word]) 1
  }
  set items {}
  foreach inst [$block getInsts] {
    set name [ks::plain [$inst getName]]
    if {[info exists words($name)] && ![dict exists $clocks $name]} {
      lappend items "[ks::q $name]: [ks::q [[$inst getMaster] getName]]"
    }
  }
  ks::say "[llength $items] cells that are not sequential share a name with a word of $path"
  return "\"named_cells\": {[join $items {, }]}"
}

proc ks::net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
}

# Buffers at the ports
#
# Each run is followed forward from an input port and back from an output
# port, and stops after the first cell that is no buffer or drives more than
# one pin or port. The planner decides which runs belong to a chain.
proc ks::port_buffers {} {
  variable block
  set items {}
  array set listed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Start at the cells that the port meets
    set starts {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend starts [list [$iterm getInst] forward]
        }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend starts [list [$driver getInst] back]
      }
    }

    # Follow each run of buffers
    foreach start $starts {
      lassign $start inst direction
      for {set step 0} {$step < 64} {incr step} {
        set master [[$inst getMaster] getName]
        if {[ks::cell_kind $master] ne "buffer"} {
          break
        }
        set cell [ks::cell $master]
        set input [$inst findITerm [dict get $cell input]]
        set output [$inst findITerm [dict get $cell output]]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
          break
        }
        set fanout [ks::net_fanout [$output getNet]]
        set name [ks::plain [$inst getName]]
        if {![info exists listed($name)]} {
          set listed($name) 1
          set input_pin "\[[ks::q [dict get $cell input]], [ks::q [ks::plain [[$input getNet] getName]]]\]"
          set output_pin "\[[ks::q [dict get $cell output]], [ks::q [ks::plain [[$output getNet] getName]]]\]"
          lassign [$inst getLocation] x y
          lappend items "{\"name\": [ks::q $name], \"master\": [ks::q $master], \"input\": $input_pin, \"output\": $output_pin, \"fanout\": $fanout, \"x\": $x, \"y\": $y}"
        }
        if {$fanout != 1} {
          break
        }

        # Step to the next cell of the run
        set next NULL
        if {$direction eq "forward"} {
          foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
              set next [$iterm getInst]
            }
          }
        } else {
          set driver [[$input getNet] getFirstOutput]
          if {$driver ne "NULL"} {
            set next [$driver getInst]
          }
        }
        if {$next eq "NULL"} {
          break
        }
        set inst $next
      }
    }
  }
  ks::say "[llength $items] buffers found at the ports"
  return "\"port_buffers\": [ks::json_list $items]"
}

# Passes

proc ks::stitch {} {
  set out [ks::argument out]
  ks::load_settings
  ks::read_design
  ks::read_shift_sdc
  set clocks [ks::shift_clocks]
  set snapshot [file join $out snapshot.json]

  # Name the other cells that the checks of a previous SCANDEF need
  set extra {}
  if {[ks::argument previous] ne ""} {
    set extra [list [ks::own_names] [ks::named_cells [ks::argument previous] $clocks]]
  }
  ks::write_snapshot $snapshot $clocks placed $extra
  ks::run_planner $snapshot $out
  set changes [file join $out [[ord::get_db_block] getName].changes.tcl]
  ks::apply_changes $changes
  ks::legalize $changes
  ks::write_results $out
}

proc ks::replay {} {
  ks::read_design
  ks::apply_changes [ks::argument changes] 1
  if {[catch {check_placement} message]} {
    ks::fail 2 "the replayed placement is not legal: $message"
  }
  ks::write_results [ks::argument out]
}

proc ks::snapshot {} {
  ks::load_settings
  ks::read_design
  ks::read_parasitics
  ks::read_shift_sdc
  set propagated [expr {[ks::argument stage placed] ne "placed"}]
  set clocks [ks::shift_clocks $propagated]
  ks::write_snapshot [file join [ks::argument out] snapshot.json] $clocks [ks::argument stage placed]
}

proc ks::reorder {} {
  variable block
  set out [ks::argument out]
  ks::load_settings
  ks::read_design
  ks::shift_view
  set clocks [ks::shift_clocks 1]

  # Time the hops of the stitched chains
  set before [ks::hop_slacks [ks::chain_hops [ks::argument chains]]]
  set snapshot [file join $out snapshot.json]
  set hops "\"hops\": [ks::json_list $before]"
  ks::write_snapshot $snapshot $clocks clock_tree [list $hops [ks::own_names] [ks::port_buffers]]

  # Plan, edit and legalize the new cells alone
  ks::run_planner $snapshot $out
  set design [$block getName]
  set changes [file join $out $design.changes.tcl]
  ks::apply_changes $changes
  ks::legalize $changes 1

  # Retime the new chains on the edited database
  ks::retime [file join $out $design.chains.json] [file join $out $design.report.json]
  ks::write_results $out
}

# Time listed hops in one view of a database, for the checks of the hops left to the flow.
proc ks::hop_timing {} {
  variable parasitics
  set out [ks::argument out]
  set view [ks::argument view]
  if {$view ni {shift flow}} {
    ks::fail 2 "unknown timing view '$view'"
  }
  if {$view eq "shift"} {
    ks::load_settings
  }
  ks::read_design
  if {$view eq "shift"} {
    ks::shift_view
    ks::shift_clocks 1
  } else {
    ks::flow_view
  }

  # Time the hops and write them for the Python side
  set items [ks::hop_paths [ks::listed_hops [ks::argument hops]]]
  set file [open [file join $out hop_timing.json] w]
  puts $file "{\"format\": \"kupang-hop-timing 1\", \"view\": [ks::q $view], \"parasitics\": [ks::q $parasitics], \"hops\": [ks::json_list $items]}"
  close $file
}

proc ks::retime {chains report} {
  variable parasitics
  if {[ks::argument spef_fast] eq ""} {
    estimate_parasitics -placement
  } else {
    # Keep the extracted parasitics, which do not follow the edits, and say so in the report.
    set parasitics "$parasitics as read, which do not cover new and rewired nets"
  }
  set after [ks::hop_slacks [ks::chain_hops $chains]]
  set timing [file join [ks::argument out] work retime.json]
  set file [open $timing w]
  puts $file "{\"parasitics\": [ks::q $parasitics], \"hops\": [ks::json_list $after]}"
  close $file
  set command [list [ks::argument python] -m kupang_scan retimed --report $report \
    --timing $timing --config [ks::argument config]]
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    ks::fail 1 "the retimed figures could not be added to the report: $message"
  }
}

# Reorder inside a flow's own session
#
# A reorder pass runs in a second OpenROAD on a copy of the database, and its change list is then replayed here, with no placer, under an ECO journal.
proc ks::reorder_in_session {options} {
  variable arg
  variable block
  array unset arg
  array set arg $options
  set arg(pass) reorder
  foreach key {out config sdc_shift chains} {
    if {[ks::argument $key] eq ""} {
      ks::fail 2 "reorder_in_session needs '$key'"
    }
  }
  if {[ks::argument python] eq ""} {
    set arg(python) [auto_execok python3]
  }
  set out [file normalize [ks::argument out]]
  set work [file join $out work]
  file mkdir $work
  set block [ord::get_db_block]
  set design [$block getName]

  # Run the pass on a copy
  set copy [file join $work session.odb]
  write_db $copy
  set pass_args [dict create odb $copy threads [ord::thread_count] python [ks::argument python]]

  # Write the session's constraints as the flow view
  # The hops left to the flow are checked against what the flow's own repair
  # will time, which is whatever SDC this session has loaded.
  if {[ks::argument flow_hold_repair 0] && [ks::argument sdc_flow] eq ""} {
    set arg(sdc_flow) [file join $work flow.sdc]
    write_sdc -no_timestamp $arg(sdc_flow)
    ks::say "wrote the session's constraints to $arg(sdc_flow) as the flow view"
  }
  foreach key {sdc_shift sdc_flow config library spef_fast spef_slow chains wire_rc previous} {
    if {[ks::argument $key] ne ""} {
      dict set pass_args $key [file normalize [ks::argument $key]]
    }
  }
  foreach key {lef lib_fast lib_slow} {
    dict set pass_args $key [ks::argument $key]
  }
  dict set pass_args flow_hold_repair [expr {[ks::argument flow_hold_repair 0] ? 1 : 0}]
  set json_path [file join $work session_args.json]
  set file [open $json_path w]
  puts $file [ks::json_object $pass_args {lef lib_fast lib_slow}]
  close $file
  set pass_dir [file join $work reorder]
  if {[catch {exec [ks::argument python] -m kupang_scan.openroad reorder $json_path $pass_dir >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
    ks::fail [expr {$status in {2 3} ? $status : 1}] "the reorder pass stopped: $message"
  }
  file delete $copy

  # Replay its change list here
  odb::dbDatabase_beginEco $block
  if {[catch {
    ks::apply_changes [file join $pass_dir $design.changes.tcl] 1
  } message options]} {
    odb::dbDatabase_endEco $block
    odb::dbDatabase_undoEco $block
    ks::say "edits undone"
    return -options $options $message
  }
  odb::dbDatabase_endEco $block
  foreach suffix {changes.tcl chains.json scandef report.json report.txt} {
    file rename -force [file join $pass_dir $design.$suffix] [file join $out $design.$suffix]
  }
  file rename -force [file join $pass_dir snapshot.json] [file join $out snapshot.json]
  ks::say "reordered $design in the session"
}

# Check the hops left to the flow, after its hold repair, in this session
#
# The hops are timed in the shift view by a second OpenROAD on a copy of the
# database, so the flow's constraints stay loaded here. A hop still below the
# margin stops the session with the list.
proc ks::check_left_in_session {options} {
  variable arg
  variable block
  array unset arg
  array set arg $options
  set arg(pass) check_left
  foreach key {out config sdc_shift chains report} {
    if {[ks::argument $key] eq ""} {
      ks::fail 2 "check_left_in_session needs '$key'"
    }
  }
  if {[ks::argument python] eq ""} {
    set arg(python) [auto_execok python3]
  }
  set out [file normalize [ks::argument out]]
  set work [file join $out work]
  file mkdir $work
  set block [ord::get_db_block]

  # Time the left hops on a copy
  set copy [file join $work session.odb]
  write_db $copy
  set pass_args [dict create odb $copy threads [ord::thread_count] python [ks::argument python]]
  foreach key {sdc_shift config library spef_fast spef_slow chains report wire_rc} {
    if {[ks::argument $key] ne ""} {
      dict set pass_args $key [file normalize [ks::argument $key]]
    }
  }
  foreach key {lef lib_fast lib_slow} {
    dict set pass_args $key [ks::argument $key]
  }
  set json_path [file join $work check_left_args.json]
  set file [open $json_path w]
  puts $file [ks::json_object $pass_args {lef lib_fast lib_slow}]
  close $file
  set status 0
  if {[catch {exec [ks::argument python] -m kupang_scan.openroad check_left $json_path $out >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  file delete $copy
  if {$status == 1} {
    ks::fail 1 "hops left to the flow's hold repair are still open, see [file join $out [$block getName].check_left.txt]"
  } elseif {$status != 0} {
    ks::fail [expr {$status in {2 3} ? $status : 1}] "the check of the hops left to the flow stopped: $message"
  }
  ks::say "every hop left to the flow's hold repair meets the margin"
}

# Stitch inside a flow's own session
#
# The shift clocks are found by a snapshot pass in a second OpenROAD on a copy of the database, so the flow's constraints stay as they are.
proc ks::stitch_in_session {options} {
  variable arg
  variable block
  array unset arg
  array set arg $options
  set arg(pass) stitch
  foreach key {out config sdc_shift} {
    if {[ks::argument $key] eq ""} {
      ks::fail 2 "stitch_in_session needs '$key'"
    }
  }
  if {[ks::argument python] eq ""} {
    set arg(python) [auto_execok python3]
  }
  set out [file normalize [ks::argument out]]
  set arg(out) $out
  file mkdir $out
  set block [ord::get_db_block]
  set design [$block getName]

  # Take the snapshot from a copy of the database
  set work [file join $out work]
  file mkdir $work
  set copy [file join $work session.odb]
  write_db $copy
  set pass_args [dict create odb $copy threads [ord::thread_count]]
  foreach key {lef lib_fast lib_slow sdc_shift config library spef_fast spef_slow stage} {
    if {[ks::argument $key] ne ""} {
      dict set pass_args $key [ks::argument $key]
    }
  }
  set json_path [file join $work session_args.json]
  set file [open $json_path w]
  puts $file [ks::json_object $pass_args {lef lib_fast lib_slow}]
  close $file
  set snapshot_dir [file join $work snapshot]
  if {[catch {exec [ks::argument python] -m kupang_scan.openroad snapshot $json_path $snapshot_dir >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
    ks::fail [expr {$status in {2 3} ? $status : 1}] "the snapshot pass stopped: $message"
  }
  file delete $copy
  set arg(config_json) [file join $snapshot_dir work config.json]
  if {[ks::argument library] eq ""} {
    set arg(library) [file join $snapshot_dir work library.json]
  }
  ks::load_settings
  set snapshot [file join $out snapshot.json]
  file rename -force [file join $snapshot_dir snapshot.json] $snapshot

  # Plan, then edit under an ECO journal
  ks::run_planner $snapshot $out
  set changes [file join $out $design.changes.tcl]
  odb::dbDatabase_beginEco $block
  if {[catch {
    ks::apply_changes $changes
    ks::legalize $changes
  } message options]} {
    odb::dbDatabase_endEco $block
    odb::dbDatabase_undoEco $block
    ks::say "edits undone"
    return -options $options $message
  }
  odb::dbDatabase_endEco $block
  ks::say "stitched $design in the session"
}

proc ks::json_object {values list_keys} {
  set items {}
  dict for {key value} $values {
    if {$key in $list_keys} {
      set words {}
      foreach word $value {
        lappend words [ks::q $word]
      }
      lappend items "[ks::q $key]: [ks::json_list $words]"
    } elseif {[string is integer -strict $value]} {
      lappend items "[ks::q $key]: $value"
    } else {
      lappend items "[ks::q $key]: [ks::q $value]"
    }
  }
  return "{[join $items {, }]}"
}
