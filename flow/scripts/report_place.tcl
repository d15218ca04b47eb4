# Placement timing at SS and the placed DEF

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_LAYER_RC)
estimate_parasitics -placement
set out $::env(FLOW_OUT)

# Summarize setup at SS
puts "report_place: [file tail $::env(FLOW_DB)] at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format json > $out.paths.json
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pin fanout cap slew} -digits 1 > $out.paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out.hold.rpt

# Write the DEF that the checks and pictures read
write_def $out.def
puts "report_place: wrote $out.def, $out.paths.json and $out.paths.rpt"
