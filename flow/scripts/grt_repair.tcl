# Setup repair on the global routes

# Size and buffer the failing paths on the global routes' parasitics, to the stage margin, then
# legalize and route again only the nets that changed. Design repair is left out, because it buffers
# the trunks over the slices, where the level has no rows.
source $::env(STAGE_MARGINS_TCL)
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
