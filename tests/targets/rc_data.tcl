# Extracted parasitics and routed wires of one level

read_db $::env(RC_DB)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_OUT).spef
write_def $::env(RC_OUT).def
puts "rc_data: wrote $::env(RC_OUT).spef and $::env(RC_OUT).def"
