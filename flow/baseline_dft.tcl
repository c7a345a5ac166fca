# Baseline scan insertion

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "baseline_dft: $name is not set"
  }
  return $::env($name)
}

proc port_name { pattern index } {
  return [string map [list "{}" $index] $pattern]
}

proc find_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "baseline_dft: no port $name"
  }
  return $bterm
}

set out_dir [need BASELINE_OUT]
set chains [need BASELINE_CHAINS]
set scan_enable [need BASELINE_SCAN_ENABLE]
set scan_in_pattern [need BASELINE_SCAN_IN_PATTERN]
set scan_out_pattern [need BASELINE_SCAN_OUT_PATTERN]
set rotation [expr { [info exists ::env(BASELINE_ROTATE)] ? $::env(BASELINE_ROTATE) : 0 }]
file mkdir $out_dir

# Read the start database
foreach lib [need BASELINE_LIBS] {
  read_liberty $lib
}
read_db [need BASELINE_START_ODB]
read_sdc [need BASELINE_START_SDC]
set block [ord::get_db_block]

# Swap registers for scan flops
set plain_count [llength [all_registers -edge_triggered]]
scan_replace
puts "baseline_dft: scan_replace done"

# Count scan flops per clock domain
# A single chain per domain shows each domain's size, from which the
# shortest length that fits the block's chain count follows.
set_dft_config -max_length 100000000 -max_chains $chains -clock_mixing no_mix
with_output_to_variable probe { report_dft_plan }
set domains {}
foreach {all cells} [regexp -all -inline {has (\d+) cells} $probe] {
  lappend domains $cells
}
set domain_count [llength $domains]
if { $domain_count == 0 || $domain_count > $chains } {
  error "baseline_dft: $domain_count clock domains for $chains chains"
}
set total [tcl::mathop::+ {*}$domains]
set length [expr { ($total + $chains - 1) / $chains }]
while { 1 } {
  set needed 0
  foreach cells $domains {
    incr needed [expr { ($cells + $length - 1) / $length }]
  }
  if { $needed <= $chains } {
    break
  }
  incr length
}
puts "baseline_dft: $total scan flops in $domain_count domains ([join $domains {, }]),\
  max length $length gives $needed chains"

# Plan and stitch the chains
set_dft_config -max_length $length -max_chains $chains -clock_mixing no_mix \
  -scan_enable_name_pattern $scan_enable \
  -scan_in_name_pattern $scan_in_pattern \
  -scan_out_name_pattern $scan_out_pattern
report_dft_config
with_output_to_variable plan { report_dft_plan -verbose }
set plan_file [open $out_dir/dft_plan.txt w]
puts $plan_file $plan
close $plan_file
execute_dft_plan
puts "baseline_dft: execute_dft_plan done"

# Rotate the chains among the scan ports
# This is the neutral change of a noise rerun. Each chain keeps its cells and
# moves to the port pair k places on, and the database's chain records follow.
if { $rotation != 0 } {
  set starts {}
  set ends {}
  for { set i 0 } { $i < $needed } { incr i } {
    set in_port [find_port [port_name $scan_in_pattern $i]]
    set out_port [find_port [port_name $scan_out_pattern $i]]
    lappend starts [lmap iterm [[$in_port getNet] getITerms] { set iterm }]
    lappend ends [$out_port getNet]
    $out_port disconnect
  }
  for { set i 0 } { $i < $needed } { incr i } {
    set target [expr { ($i + $rotation) % $needed }]
    set in_net [[find_port [port_name $scan_in_pattern $target]] getNet]
    foreach iterm [lindex $starts $i] {
      $iterm disconnect
      $iterm connect $in_net
    }
    [find_port [port_name $scan_out_pattern $target]] connect [lindex $ends $i]
  }
  # The database lists its chain records in the order the ports were given.
  set i 0
  foreach chain [[$block getDft] getScanChains] {
    set target [expr { ($i + $rotation) % $needed }]
    $chain setScanIn [find_port [port_name $scan_in_pattern $target]]
    $chain setScanOut [find_port [port_name $scan_out_pattern $target]]
    incr i
  }
  puts "baseline_dft: chains rotated by $rotation among the scan ports"
}

# Give the clock gates test control
# execute_dft_plan leaves the gates' test enables tied low, so a gated register
# would get no clock in shift mode unless its enable happened to be high.
set gate_cells [need BASELINE_GATE_CELLS]
set gate_pin [need BASELINE_GATE_TEST_PIN]
set enable_net [[find_port $scan_enable] getNet]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match $gate_cells [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm $gate_pin]
  if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$enable_net getName] } {
    continue
  }
  $iterm disconnect
  $iterm connect $enable_net
  incr gates
}
puts "baseline_dft: $gates clock gates given the scan enable"

# Remove tie cells left without a load
# The stitched scan-out ports and the gates' enables leave their tie cells
# driving nets named after the old loads. Verilog would read such a net as the
# port of the same name, so the cells and nets are deleted.
set ties 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
  }
  if { $loads == 0 } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}
puts "baseline_dft: $ties unloaded tie cells removed"

# Find each register's clock and edge
set domain_of [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach cell [all_registers -edge_triggered -${edge}_clock $clock] {
      dict lappend domain_of [string map {\\ ""} [get_full_name $cell]] "[get_name $clock] $edge"
    }
  }
}

# Trace each chain from its scan-in port
set trace [open $out_dir/chains.tsv w]
puts $trace "chain\tscan_in\tscan_out\tposition\tinst\tmaster\tclock\tedge\tx_um\ty_um"
set microns [$block getDbUnitsPerMicron]
set traced 0
set last_cells {}
set out_names {}
for { set i 0 } { $i < $needed } { incr i } {
  lappend out_names [port_name $scan_out_pattern $i]
}
for { set i 0 } { $i < $needed } { incr i } {
  set in_name [port_name $scan_in_pattern $i]
  set net [[find_port $in_name] getNet]
  set position 0
  set cells {}
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal] } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } {
      break
    }
    lappend cells $next
    incr position
    if { $position > $total } {
      error "baseline_dft: chain from $in_name does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  set out_name ""
  foreach bterm [$net getBTerms] {
    if { [lsearch -exact $out_names [$bterm getName]] >= 0 } {
      set out_name [$bterm getName]
    }
  }
  if { $out_name eq "" } {
    error "baseline_dft: chain from $in_name reaches no scan-out port"
  }
  set position 0
  foreach inst $cells {
    set name [string map {\\ ""} [$inst getName]]
    if { ![dict exists $domain_of $name] || [llength [dict get $domain_of $name]] != 1 } {
      error "baseline_dft: $name has no single clock edge"
    }
    lassign [lindex [dict get $domain_of $name] 0] clock edge
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $microns }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $microns }]
    puts $trace "$i\t$in_name\t$out_name\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock\t$edge\t$x\t$y"
    incr position
  }
  incr traced $position
  puts "baseline_dft: $in_name to $out_name, $position flops"
  lappend last_cells [lindex $cells end]
}
close $trace
puts "baseline_dft: $traced of $total scan flops traced ($plain_count registers before scan_replace)"
if { $traced != $total } {
  error "baseline_dft: traced $traced flops, planned $total"
}

# Flag chains that end on a crossing's capture register
# That is a register with a register of another clock within a few gates of
# its D, as a synchronizer's first stage has. Ending a chain there makes the
# scan-out port a second load of the stage, which the crossing checks reject.
# The stock flow does not avoid it, so it is reported and left as it is.
foreach inst $last_cells {
  set name [string map {\\ ""} [$inst getName]]
  set own_clock [lindex [dict get $domain_of $name] 0 0]
  set nets [list [[$inst findITerm D] getNet]]
  set sources {}
  for { set depth 0 } { $depth < 3 && [llength $nets] > 0 } { incr depth } {
    set inputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        set driver_name [string map {\\ ""} [$driver getName]]
        if { [dict exists $domain_of $driver_name] } {
          lappend sources [lindex [dict get $domain_of $driver_name] 0 0]
        } elseif { ![[$driver getMaster] isBlock] } {
          foreach input [$driver getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              lappend inputs [$input getNet]
            }
          }
        }
      }
    }
    set nets $inputs
  }
  foreach clock [lsort -unique $sources] {
    if { $clock ne $own_clock } {
      puts "baseline_dft: a chain ends on $name, which captures from $clock"
    }
  }
}

# List the die, core, macros and ports for the chain picture
proc box_microns { box } {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr { $value / double($microns) }
  }] "\t"]
}
set layout [open $out_dir/layout.tsv w]
puts $layout "kind\tname\tx0_um\ty0_um\tx1_um\ty1_um"
puts $layout "die\t-\t[box_microns [$block getDieArea]]"
puts $layout "core\t-\t[box_microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $layout "macro\t[$inst getName]\t[box_microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  puts $layout "port\t[$bterm getName]\t[box_microns [$bterm getBBox]]"
}
close $layout

# Write the edited database
write_db $out_dir/3_3_place_gp.odb
write_verilog $out_dir/baseline_dft.v
puts "baseline_dft: wrote $out_dir/3_3_place_gp.odb"
