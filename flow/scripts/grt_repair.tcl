# Design and setup repair on the global routes

# Repair slew and load on the global routes' parasitics, which know each net's layers
# Placement estimates take one value for every layer, and band nets of 200 um that the router put
# on M2 and M4 reached 660 ps of slew against the 320 ps limit (route 16). The nets of the slices'
# pins are held, because their wires run over the slices, where no buffer can stand.
source $::env(STAGE_MARGINS_TCL)
estimate_parasitics -global_routing
set slice_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == ren_slice"]]]
puts "grt_repair: [llength $slice_nets] nets of the slices' pins held"
set_dont_touch $slice_nets

# Lift the test ports' case analysis, since sign-off limits their nets' slew in every mode
if {[info exists ::env(TEST_PORTS)] && $::env(TEST_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $slice_nets

# Read the constraints again, with the tree built, to put the case analysis back
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Size and buffer the failing paths to the stage margin
# The flow's own repair is skipped, because its design repair buffers the trunks over the slices.
set margin $::stage_margin_ps(grt)
estimate_parasitics -global_routing
puts "grt_repair: worst setup slack [worst_slack -max] before repair, stage margin $margin"
repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose

# Place the new cells and route their nets
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

# Report the repaired slack
estimate_parasitics -global_routing
puts "grt_repair: worst setup slack [worst_slack -max] after repair"
report_tns
report_check_types -max_slew -max_capacitance -violators
