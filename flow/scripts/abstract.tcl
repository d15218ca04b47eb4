# Slice timing view for one corner, its registers' mean clock arrival, and its LEF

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

# Record the count of the slice's registers and their mean clock arrival from its clock pin, so that
# the top's routed repair can time its input ports' hold from the mean arrival of every register
# of the unit, the slices' included, as flat timing does
# The SDC's clock-arrival procedures (sourced by it from the sign-off's sdc.tcl) give each rising-edge
# register's latency, midway between early and late, at the session's one corner
set sinks [::clock_arrival::sinks core_clk]
if {[dict size $sinks] != 1} {
  error "abstract: expected the register latencies of one corner, got [dict size $sinks]"
}
set pins [lindex $sinks 1]
if {[dict size $pins] == 0} {
  error "abstract: no register of the slice has a propagated core_clk"
}
set arrival [::clock_arrival::mean $pins]
set channel [open $::env(FLOW_OUT)/ren_slice_$corner.arrival w]
puts $channel "# ren_slice, corner $corner: registers on core_clk and their mean clock arrival from the clock pin"
puts $channel "registers [dict size $pins]"
puts $channel [format "mean_ps %.3f" $arrival]
close $channel
puts [format "abstract: wrote %s, %d registers at %.1f ps" $::env(FLOW_OUT)/ren_slice_$corner.arrival [dict size $pins] $arrival]

# Write the LEF once, every layer the slice uses blocked over its outline
if {$::env(FLOW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/ren_slice.lef
  puts "abstract: wrote $::env(FLOW_OUT)/ren_slice.lef"
}
