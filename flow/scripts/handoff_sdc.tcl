# Hand-off constraints of one mode

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the committed constraints on the built tree, so that each port budget takes its reference
# register from the extracted clock arrivals, then write them out without the sign-off's helper
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_OUT)

set written [open $::env(HANDOFF_OUT)]
set pins [dict create]
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $written]] {
  dict incr pins $pin
}
close $written
puts "handoff_sdc: wrote $::env(HANDOFF_OUT) from $::env(HANDOFF_SDC) at [file tail $::env(HANDOFF_SPEF)],\
  [llength [all_clocks]] clocks"
dict for {pin count} $pins {
  puts "handoff_sdc: reference pin $pin for $count port delays"
}
