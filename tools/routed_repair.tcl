# Timing ECO on a routed level

# Report the worst slack of each corner
proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "routed_repair: %s, %s setup %.1f hold %.1f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "routed_repair: %s, tns %.1f, slew violations %d, cap violations %d" $label \
    [total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(ROUTING_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Timing on the routed wires as the flow left them
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack before

# Cell area counts for little at the top, whose cells take a tenth of the core: price a point of
# period at 20 points of area, not the default 1.2, so that repair may size and buffer freely.
# Keep the input ports' buffers, which a first run took off rst_core_n.
set_opt_config -area_per_period 20 -keep_port_buffers 1

# First pass: setup repair on the routed wires, with the changed nets on global routes. The routed
# repair below leaves a clock that misses by over a tenth of its period as it is, and the top's
# routed wires miss by more than that before any repair.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_first_drc.rpt -verbose 0
puts "routed_repair: first pass, [finish_route] router markers left"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack "first pass"

# Then rounds of repair on extracted wires; rounds that lose are undone by the command
repair_routed_timing -rounds $::env(ECO_ROUNDS) -all_gains \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 0]

# Stop on a marker that the router leaves, since the repaired database goes to sign-off
set markers [finish_route]
puts "routed_repair: $markers router markers left"
if {$markers > 0} {
  error "routed_repair: $markers router markers left after the repair"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack after
puts "routed_repair: cells [llength [$block getInsts]] against $cells_before before"
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $::env(ECO_OUT)/eco_setup_path.rpt
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded > $::env(ECO_OUT)/eco_hold_path.rpt

# Write the database under the routed stage's name, for the layout flow's fill, final report and GDS
write_db $::env(ECO_OUT)/5_route.odb
puts "routed_repair: wrote $::env(ECO_OUT)/5_route.odb"
