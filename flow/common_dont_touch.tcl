# Dont-touch group from the scan configuration

# Read the patterns
set config $::env(LINK_SCAN_CONFIG)
set patterns [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
print("\n".join(config.get("dont_touch", {}).get("cells", [])))
} $config]

# Mark every instance that a pattern matches
# A pattern has '*' as its only wildcard, and it also matches dots and
# brackets, so each one is turned into an anchored regular expression. The
# database keeps a backslash before each bracket of a name, which is dropped.
set block [ord::get_db_block]
set marked 0
foreach pattern [split $patterns "\n"] {
  set expression "^[string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $pattern {\\&}]]\$"
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp $expression [string map {\\ {}} [$inst getName]]] } {
      $inst setDoNotTouch 1
      incr count
    }
  }
  if { $count == 0 } {
    error "dont-touch pattern '$pattern' of $config matches no instance"
  }
  puts "Dont-touch: $pattern marks $count instances"
  incr marked $count
}
puts "Dont-touch: $marked instances marked from $config"
