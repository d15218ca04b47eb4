# Timing at each corner from the extracted parasitics

# Read the SPEF once for each corner, since one read leaves the fast corner's hold wrong
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "final_corners: no $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report each corner's worst setup and hold, and the paths behind them
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  set setup [format %.1f [worst_slack -max -corner $corner]]
  set hold [format %.1f [worst_slack -min -corner $corner]]
  puts "final_corners: $corner setup $setup hold $hold"
  puts $report "$corner setup $setup hold $hold"
}
close $report
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_hold_ends.rpt
report_checks -path_delay max -fields {slew cap input_pin fanout} > $::env(REPORTS_DIR)/6_setup_path.rpt
report_checks -path_delay min -fields {slew cap input_pin fanout} > $::env(REPORTS_DIR)/6_hold_path.rpt
