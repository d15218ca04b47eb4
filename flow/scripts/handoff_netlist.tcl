# Hand-off netlist

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Leave out the masters without a signal pin (taps, fill and decap), which hold no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical [$master getName] 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_OUT)
puts "handoff_netlist: wrote $::env(HANDOFF_OUT) from [file tail $::env(HANDOFF_DB)],\
  [dict size $physical] physical masters left out ([join [dict keys $physical] {, }])"
