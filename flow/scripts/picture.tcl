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
# Hide the pin markers of a level with area pins, which would cover its wires
set options {}
if {[info exists ::env(FLOW_HIDE_PINS)] && $::env(FLOW_HIDE_PINS)} {
  set options [list -display_option [list "Shape Types/Pins" false]]
}
save_image -width 3000 {*}$options $::env(FLOW_PNG)
puts "picture: wrote $::env(FLOW_PNG)"
