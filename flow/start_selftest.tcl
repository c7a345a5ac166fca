# Start flow self-test

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LINK_START_ODB)
set block [ord::get_db_block]
set shift_sdc $::env(LINK_SDC_DIR)/shift.sdc
set failures 0

proc check { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    puts "ok: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc path_count { args } {
  return [llength [find_timing_paths {*}$args -path_delay min_max -group_path_count 1]]
}

# Reject a dont-touch pattern that matches nothing
set bad_config [file join [file dirname $::env(LINK_START_ODB)] selftest_bad.toml]
set handle [open $bad_config w]
puts $handle "\[dont_touch\]\ncells = \[\"u_no_such_block.*\"\]"
close $handle
set saved $::env(LINK_SCAN_CONFIG)
set ::env(LINK_SCAN_CONFIG) $bad_config
check [catch { source $::env(LINK_ROOT)/flow/common_dont_touch.tcl } message] \
  "dont-touch hook stops on a pattern that matches nothing ($message)"
set ::env(LINK_SCAN_CONFIG) $saved
file delete $bad_config

# Pick two plain registers, one of them behind a clock gate
set gated ""
set plain ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R" || [$inst isDoNotTouch] } {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if { $gated eq "" && $driver ne "" && [string match ICG* [$driver getName]] } {
    set gated $inst
  } elseif { $plain eq "" && $driver eq "" } {
    set plain $inst
  }
}
check { $gated ne "" && $plain ne "" } "found a gated and a plain register"
set gated_name [$gated getName]
set plain_name [$plain getName]

# Read the shift constraints before stitching
check { [catch { read_sdc $shift_sdc } message] == 0 } "shift SDC reads on the unstitched block"
check { [path_count -to [get_pins $plain_name/D]] > 0 } "before stitching the D pin of $plain_name is timed"

# Stitch the plain register by hand
# The register becomes a scan cell of the same name, with SE and SI on the
# scan enable and the first scan input, and its clock gate's test enable joins
# the scan enable as the stitcher would connect it.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
set pins {}
foreach term {CLK D QN} {
  lappend pins $term [[$plain findITerm $term] getNet]
}
set location [$plain getLocation]
odb::dbInst_destroy $plain
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set stitched [odb::dbInst_create $block $scan_master $plain_name]
foreach {term net} $pins {
  [$stitched findITerm $term] connect $net
}
[$stitched findITerm SE] connect $scan_enable
[$stitched findITerm SI] connect $scan_in
$stitched setLocation {*}$location
$stitched setPlacementStatus PLACED
foreach iterm [[[$gated findITerm CLK] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set gate [$iterm getInst]
    set test_enable [$gate findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
}

# Read the shift constraints after stitching
check { [catch { read_sdc $shift_sdc } message] == 0 } "shift SDC reads on the stitched block"
check { [path_count -to [get_pins $plain_name/D]] == 0 } "after stitching the D pin of $plain_name has no check"
check { [path_count -to [get_pins $plain_name/SI]] > 0 } "after stitching the SI pin of $plain_name is timed"
check { [path_count -to [get_pins $gated_name/D]] > 0 } \
  "the register behind the clock gate still has a clock with the gate's SE on scan_en"

if { $failures > 0 } {
  puts "SELFTEST FAIL: $failures checks failed"
  exit 1
}
puts "SELFTEST PASS"
