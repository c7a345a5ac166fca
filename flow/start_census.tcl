# Register census

read_db $::env(LINK_CENSUS_ODB)
set block [ord::get_db_block]
puts "Census of [$block getName] in $::env(LINK_CENSUS_ODB)"

# Read the segment and the dont-touch patterns of the scan configuration
set config [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for segment in config.get("segment", []):
    for cell in segment["cells"]:
        print("segment", cell)
for cell in config.get("dont_touch", {}).get("cells", []):
    print("dont_touch", cell)
} $::env(LINK_SCAN_CONFIG)]
set segment {}
set dont_touch_patterns {}
foreach line [split $config "\n"] {
  lassign $line kind name
  if { $kind eq "segment" } {
    dict set segment $name 1
  } else {
    lappend dont_touch_patterns "^[string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $name {\\&}]]\$"
  }
}

# Classify the sequential masters
# The twin table is the one of the scan library: DFFHQNx1 to x3 and DFFLQNx1
# to x3 have scan twins, and the Q-output and asynchronous flops have none.
proc master_kind { name } {
  switch -glob -- $name {
    DFFHQNx[123]_* { return {flop rise twin} }
    DFFLQNx[123]_* { return {flop fall twin} }
    SDFH* { return {flop rise scan} }
    SDFL* { return {flop fall scan} }
    DFFHQx4_* - DFFASRHQN* { return {flop rise none} }
    DFFLQx4_* { return {flop fall none} }
    DLL* - DHL* { return {latch - none} }
    ICG* { return {gate - none} }
    default { return {other - none} }
  }
}

proc output_term { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_term { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Trace a net back through buffers and inverters to its driver
# Returns the driver (an instance, a port or nothing) and whether the value
# arrives inverted.
proc trace_back { net } {
  set inverted 0
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return [list none {} $inverted]
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set net [[input_term $driver] getNet]
    } elseif { [string match INV* $master] || [string match CKINV* $master] } {
      set net [[input_term $driver] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return [list inst $driver $inverted]
    }
  }
  return [list none {} $inverted]
}

# Drop the escapes that the database keeps before brackets
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Find each register's clock, edge and clock gate
set registers {}
set latches 0
set gates 0
foreach inst [$block getInsts] {
  lassign [master_kind [[$inst getMaster] getName]] kind edge twin
  if { $kind eq "latch" } {
    incr latches
  }
  if { $kind eq "gate" } {
    incr gates
  }
  if { $kind ne "flop" } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  set clock ""
  while { $clock eq "" } {
    lassign [trace_back $net] source name inverted
    if { $inverted } {
      set edge [expr { $edge eq "rise" ? "fall" : "rise" }]
    }
    if { $source eq "port" } {
      set clock $name
    } elseif { $source eq "inst" && [lindex [master_kind [[$name getMaster] getName]] 0] eq "gate" } {
      set gated 1
      set net [[$name findITerm CLK] getNet]
    } else {
      set clock "(none)"
    }
  }
  set dont_touch [$inst isDoNotTouch]
  set name [plain_name $inst]
  foreach pattern $dont_touch_patterns {
    if { [regexp $pattern $name] } {
      set dont_touch 1
    }
  }
  dict set registers $name [dict create inst $inst clock $clock edge $edge \
    twin $twin gated $gated dont_touch $dont_touch]
}

# Find the synchronizers
# A first stage takes D straight from a register of another clock or from an
# input port, and every stage but the last feeds only the next stage.
proc single_load { inst } {
  set loads {}
  set queue [list [[output_term $inst] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [$net getBTerms]] > 0 } {
      return ""
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [string match BUF* $master] || [string match HB* $master] || [string match INV* $master] } {
        lappend queue [[output_term $load] getNet]
      } else {
        lappend loads [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  if { [llength $loads] == 1 && [lindex $loads 0 1] eq "D" } {
    return [lindex $loads 0 0]
  }
  return ""
}

set synchronizer {}
dict for {name register} $registers {
  set d [[dict get $register inst] findITerm D]
  if { $d eq "NULL" } {
    continue
  }
  lassign [trace_back [$d getNet]] source driver inverted
  if { $source eq "port" } {
    set foreign 1
  } elseif { $source eq "inst" && [dict exists $registers [plain_name $driver]] } {
    set foreign [expr { [dict get $registers [plain_name $driver] clock] ne [dict get $register clock] }]
  } else {
    set foreign 0
  }
  if { !$foreign } {
    continue
  }
  set run [list $name]
  set stage [dict get $register inst]
  while { 1 } {
    set next [single_load $stage]
    if { $next eq "" || ![dict exists $registers [plain_name $next]] } {
      break
    }
    if { [dict get $registers [plain_name $next] clock] ne [dict get $register clock] } {
      break
    }
    lappend run [plain_name $next]
    set stage $next
  }
  if { [llength $run] >= 2 } {
    foreach member $run {
      dict set synchronizer $member 1
    }
  }
}

# Count
set counts [dict create total 0 scannable 0 no_twin 0 dont_touch 0 gated 0 \
  gated_scannable 0 segment 0 synchronizer 0 reset_synchronizer 0]
set by_domain {}
dict for {name register} $registers {
  dict incr counts total
  set domain "[dict get $register clock] [dict get $register edge]"
  set scannable [expr { [dict get $register twin] ne "none" && ![dict get $register dont_touch] }]
  if { ![dict exists $by_domain $domain] } {
    dict set by_domain $domain {0 0}
  }
  lassign [dict get $by_domain $domain] all scan
  dict set by_domain $domain [list [incr all] [expr { $scan + $scannable }]]
  if { $scannable } {
    dict incr counts scannable
  }
  if { [dict get $register twin] eq "none" } {
    dict incr counts no_twin
  }
  if { [dict get $register dont_touch] } {
    dict incr counts dont_touch
  }
  if { [dict get $register gated] } {
    dict incr counts gated
    if { $scannable } {
      dict incr counts gated_scannable
    }
  }
  if { [dict exists $segment $name] } {
    dict incr counts segment
  }
  if { [dict exists $synchronizer $name] } {
    dict incr counts synchronizer
  }
  if { [string match DFFASRHQN* [[[dict get $register inst] getMaster] getName]] } {
    dict incr counts reset_synchronizer
  }
}

# Report
set missing [expr { [dict size $segment] - [dict get $counts segment] }]
puts ""
puts [format "%-44s %8s" "Registers" "Count"]
foreach {key label} {
  total "all flip-flops"
  scannable "scannable (scan twin, not dont-touch)"
  no_twin "without a scan twin"
  dont_touch "dont-touch"
  gated "behind a clock gate"
  gated_scannable "behind a clock gate, scannable"
  segment "in the pre-ordered segment"
  synchronizer "in synchronizer runs"
  reset_synchronizer "asynchronous reset (reset synchronizers)"
} {
  puts [format "%-44s %8d" $label [dict get $counts $key]]
}
puts [format "%-44s %8d" "latches" $latches]
puts [format "%-44s %8d" "clock gates" $gates]
puts ""
puts [format "%-20s %-6s %8s %10s" "Clock" "Edge" "All" "Scannable"]
foreach domain [lsort [dict keys $by_domain]] {
  lassign $domain clock edge
  lassign [dict get $by_domain $domain] all scan
  puts [format "%-20s %-6s %8d %10d" $clock $edge $all $scan]
}

# Check the figures the scan tool relies on
set failures {}
if { $missing != 0 } {
  lappend failures "$missing segment cells of the scan configuration are not registers here"
}
set falling 0
dict for {domain figures} $by_domain {
  if { [lindex $domain 1] eq "fall" } {
    incr falling [lindex $figures 1]
  }
}
# A block that has no falling-edge capture leaves "falling" out of the list
set required {falling gated}
if { [info exists ::env(LINK_CENSUS_REQUIRE)] } {
  set required $::env(LINK_CENSUS_REQUIRE)
}
if { "falling" in $required && $falling == 0 } {
  lappend failures "no scannable falling-edge register"
}
if { "gated" in $required && [dict get $counts gated_scannable] == 0 } {
  lappend failures "no scannable register behind a clock gate"
}
if { [dict exists $by_domain "(none) rise"] || [dict exists $by_domain "(none) fall"] } {
  lappend failures "registers without a clock from a port"
}
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "CENSUS FAIL: $failure"
  }
  exit 1
}
puts "CENSUS PASS"
