# Extracted parasitics and routed wires of one level

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_OUT).spef
file copy -force $::env(RC_DEF) $::env(RC_OUT).def
puts "rc_data: wrote $::env(RC_OUT).spef and $::env(RC_OUT).def"
