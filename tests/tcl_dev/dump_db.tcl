# Design dump for comparison

proc dump_design {path} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    set location [$inst getLocation]
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}$location \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PORT/[$bterm getName]"
    }
    lappend lines [list net [$net getName] [$net getSigType] [$net isDoNotTouch] {*}[lsort $pins]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    lappend lines [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  set file [open $path w]
  puts $file [join [lsort $lines] \n]
  close $file
}

if {[info exists ::env(KS_DUMP_ODB)]} {
  read_db $::env(KS_DUMP_ODB)
  dump_design $::env(KS_DUMP_OUT)
}
