# Timing repair after the clock tree

# Hang each SRAM clock pin on the nearest free leaf of its register tree
# A leaf is a net that a clock buffer drives and that reaches register clock
# pins. Only buffers are followed from the root, so a leaf keeps the root's
# phase and never lies behind a clock gate. A leaf takes at most one SRAM,
# because two 25 fF pins on one leaf broke the 60 ps clock slew limit at TT
# on its farthest registers, which no flow step checks.
set block [ord::get_db_block]
set sram_leaves {}
foreach entry $::link_sram_clocks {
  lassign $entry inst_name term_name root_name
  set inst [$block findInst $inst_name]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if { [string match BUF* $load_master] } {
        foreach output [$load_inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [string match {DFF*} $load_master] || [string match {SDF*} $load_master] } {
        incr registers
      }
    }
    if { $registers > 0 && [$net getName] ne $root_name } {
      lappend leaves $net
    }
  }
  if { [llength $leaves] == 0 } {
    error "no register leaf of $root_name found for $inst_name/$term_name"
  }
  set iterm [$inst findITerm $term_name]
  set x [lindex [$iterm getAvgXY] 1]
  set y [lindex [$iterm getAvgXY] 2]
  set best ""
  foreach leaf $leaves {
    if { [lsearch -exact $sram_leaves [$leaf getName]] >= 0 } {
      continue
    }
    foreach driver [$leaf getITerms] {
      if { [$driver isOutputSignal] } {
        set location [[$driver getInst] getLocation]
        set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    error "no free register leaf of $root_name left for $inst_name/$term_name"
  }
  $iterm connect $best
  lappend sram_leaves [$best getName]
  puts "SRAM clock $inst_name/$term_name hung on [$best getName]"
}

# Restore dont-touch
foreach name $::link_dont_touch {
  [$block findInst $name] setDoNotTouch 1
}
estimate_parasitics -placement

# Reread the constraints with the tree built
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LINK_FLOW_SDC)

# Repair setup and hold
repair_timing_helper

# Legalize
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
