# Delay cell placement probe

# Read the tree-stage database named by EXP_DB
read_db $::env(EXP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center {inst} { set b [$inst getBBox]; list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}] }
proc pin_at {inst which} {
  foreach t [$inst getITerms] {
    set n [[$t getMTerm] getName]
    if {($which eq "out" && [$t isOutputSignal]) || $n eq $which} { set b [$t getBBox]; return [list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]] }
  }
  return [center $inst]
}
proc md {a b} { expr {abs([lindex $a 0]-[lindex $b 0]) + abs([lindex $a 1]-[lindex $b 1])} }
set runs {}
foreach inst [$block getInsts] {
  if {![string match $::env(EXP_PATTERN) [$inst getName]]} continue
  # first cell of a run: input driven by a non-delay cell
  set in [lindex [lsearch -inline -all -not [lmap t [$inst getITerms] {expr {[$t isInputSignal] ? $t : ""}}] ""] 0]
  set drv [[$in getNet] getFirstOutput]
  if {$drv eq "NULL"} continue
  if {[string match $::env(EXP_PATTERN) [[$drv getInst] getName]]} continue
  set cells [list $inst]; set cur $inst
  while 1 {
    set out [lindex [lsearch -inline -all -not [lmap t [$cur getITerms] {expr {[$t isOutputSignal] ? $t : ""}}] ""] 0]
    set next ""
    foreach t [[$out getNet] getITerms] { if {[$t isInputSignal]} { set next [$t getInst] } }
    if {$next ne "" && [string match $::env(EXP_PATTERN) [$next getName]]} { lappend cells $next; set cur $next } else break
  }
  if {$next eq ""} continue
  lappend runs [list [$drv getInst] $cells $next]
}
puts "probe: [llength $runs] hops with repair cells"
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
proc stats {runs label} {
  set n 0; set det 0.0; set dl 0.0; set dc 0.0
  foreach r $runs {
    lassign $r launch cells capture
    set p [center $launch]; set q [center $capture]
    set path [md $p [center [lindex $cells 0]]]
    foreach a [lrange $cells 0 end-1] b [lrange $cells 1 end] { set path [expr {$path + [md [center $a] [center $b]]}] }
    set path [expr {$path + [md [center [lindex $cells end]] $q]}]
    set det [expr {$det + $path - [md $p $q]}]
    set dl [expr {$dl + [md $p [center [lindex $cells 0]]]}]
    set dc [expr {$dc + [md [center [lindex $cells end]] $q]}]
    incr n
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "%s: %d runs, mean detour %.2f um, mean to launch %.2f um, to capture %.2f um" $label $n [expr {$det/$n/$dbu}] [expr {$dl/$n/$dbu}] [expr {$dc/$n/$dbu}]]
}
stats $runs "as placed"
# target: midpoint of the registers, cells side by side
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set height [[$row getSite] getHeight]
if {$::env(EXP_TARGET) ne "none"} {
foreach r $runs {
  lassign $r launch cells capture
  lassign [pin_at $launch out] x0 y0; lassign [pin_at $capture SI] x1 y1
  switch $::env(EXP_TARGET) {
    mid { set x [expr {($x0+$x1)/2}]; set y [expr {($y0+$y1)/2}] }
    launch { set x $x0; set y $y0 }
    capture { set x $x1; set y $y1 }
  }
  set y [expr {$y - $height/2}]
  foreach c $cells { $c setLocation [expr {$x / $site * $site}] [expr {int(round(double($y)/$height))*$height}]; set x [expr {$x + [[$c getMaster] getWidth]}] }
}
}
set t [clock milliseconds]
detailed_placement {*}$::env(EXP_DPL_ARGS)
puts "dpl [expr {([clock milliseconds]-$t)/1000.0}] s"
check_placement
stats $runs "after legalization from the target"
set moved 0; set total 0.0; set maxd 0
foreach inst [$block getInsts] {
  if {[string match $::env(EXP_PATTERN) [$inst getName]]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] a b; lassign [$inst getLocation] c d
  set dd [expr {abs($a-$c)+abs($b-$d)}]
  if {$dd > 0} { incr moved; set total [expr {$total+$dd}]; if {$dd > $maxd} {set maxd $dd} }
}
puts [format "other instances moved: %d, total %.1f um, largest %.2f um" $moved [expr {$total/$dbu}] [expr {double($maxd)/$dbu}]]
