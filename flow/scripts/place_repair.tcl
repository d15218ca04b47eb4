# Setup repair after placement

# Repair only a placement that misses at SS, because the repair also trades met slack for Vt and size.
estimate_parasitics -placement
set slack [worst_slack -max]
puts "place_repair: worst setup slack $slack before repair"
if {$slack < 0} {
  repair_timing -setup -repair_tns 100
}
report_wns
report_tns
