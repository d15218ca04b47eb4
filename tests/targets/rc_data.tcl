# Extracted parasitics and routed wires of one level

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Give each cut layer the set-up's via resistance, as the sign-off does, since the technology LEF has none
set values [open $::env(RC_LAYER_RC)]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $values]]
close $values
if {![llength $cuts]} {
  error "rc_data: no via resistance in $::env(RC_LAYER_RC)"
}
foreach {line via kilohms} $cuts {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_OUT).spef
file copy -force $::env(RC_DEF) $::env(RC_OUT).def
puts "rc_data: wrote $::env(RC_OUT).spef and $::env(RC_OUT).def"
