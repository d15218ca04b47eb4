# Slice timing view for one corner, and its LEF

# Leave the input drivers out of the constraints, since the model would carry their delay into every arc.
set ::timing_view 1
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Time a routed slice on its extracted wires and built tree, a placed one on estimates
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_SPEF)
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_LAYER_RC)
  estimate_parasitics -placement
}

# Write the corner's model without the clock source latency
set corner $::env(FLOW_CORNER)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ren_slice_$corner $::env(FLOW_OUT)/ren_slice_$corner.lib
puts "abstract: wrote $::env(FLOW_OUT)/ren_slice_$corner.lib"

# Write the LEF once, every layer the slice uses blocked over its outline
if {$::env(FLOW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/ren_slice.lef
  puts "abstract: wrote $::env(FLOW_OUT)/ren_slice.lef"
}
