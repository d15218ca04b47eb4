# Hand-off timing view of one level at one corner

set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Drop the input drivers from the constraints, because the model would carry the driver's delay
# into every arc of its ports
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set dropped [expr {[llength $lines] - [llength $kept]}]
file mkdir $::env(HANDOFF_WORK)
set view_sdc $::env(HANDOFF_WORK)/${level}_$corner.view.sdc
set sink [open $view_sdc w]
puts $sink [join $kept "\n"]
close $sink

# Time the routed level on its built tree
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the model without the clock source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_OUT)
puts "handoff_liberty: wrote $::env(HANDOFF_OUT) at $corner from [file tail $::env(HANDOFF_SPEF)],\
  $dropped set_driving_cell lines left out of $::env(HANDOFF_SDC)"
