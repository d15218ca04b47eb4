# Hand-off parasitics, one file for each extraction corner

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set tech [ord::get_db_tech]

# Give each cut layer the kit's via resistance, as the sign-off does, because the technology LEF
# has none; the set-up's values are in kilohms
set values [open $::env(HANDOFF_LAYER_RC)]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $values]]
close $values
if {![llength $cuts]} {
  error "handoff_spef: no via resistance in $::env(HANDOFF_LAYER_RC)"
}
foreach {line via kilohms} $cuts {
  [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
puts "handoff_spef: via resistance (ohm) [join [lmap {line via kilohms} $cuts {format {%s %.1f} $via [expr {$kilohms * 1000.0}]}] {, }]"

# Extract once and write the same result for every corner, because the kit's rules hold a single
# model, which the sign-off also extracts for each of its corners
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_OUT)_$corner.spef
  puts "handoff_spef: wrote $::env(HANDOFF_OUT)_$corner.spef"
}
