# Layout picture of a placed or routed level

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Drop the supply wires in this session only, so that cells, macros and pins show
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 3000 $::env(FLOW_PNG)
puts "picture: wrote $::env(FLOW_PNG)"
