# Final report by corner

# Read the parasitics into each corner
# The stock final report reads the SPEF once, which left the fast corner's
# hold a few ps off, so each corner reads it here and the slacks are reported
# again.
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "no $spef to report from"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/6_corners.rpt
report_checks -corner slow -path_delay max -format end -group_path_count 5 > $report
report_checks -corner fast -path_delay min -format end -group_path_count 5 >> $report
report_tns >> $report
puts "Slacks by corner in $report"
