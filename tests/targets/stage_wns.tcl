# Setup slack on core_clk at one stage of the flow

set stage $::env(STAGE)
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(STAGE_LAYER_RC)

# Read the constraints that the flow wrote at this stage, because it chose the port budgets'
# reference pins when it read the SDC, and a fresh read on the repaired tree picks others
read_sdc $::env(STAGE_SDC)
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  # Estimate clock wires on M5, as the flow does from clock tree synthesis on
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

# Report the worst path that core_clk captures, over every path group, and the worst of all
set worst ""
foreach path [find_timing_paths -path_delay max -to [get_clocks core_clk] -group_path_count 1 -sort_by_slack] {
  if {$worst eq "" || [$path slack] < [$worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  error "stage_wns: no setup path captured by core_clk"
}
puts "stage_wns: $stage endpoint [get_full_name [$worst pin]]"
puts "stage_wns: $stage core_clk [sta::format_time [$worst slack] 2]"
puts "stage_wns: $stage all [sta::format_time [sta::worst_slack_cmd max] 2]"
