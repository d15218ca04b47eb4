# Setup repair after placement

# Repair only a placement that misses its stage margin at SS, because the repair also trades met
# slack for Vt and size
source $::env(STAGE_MARGINS_TCL)
set margin $::stage_margin_ps(place)
estimate_parasitics -placement
set slack [worst_slack -max]
puts "place_repair: worst setup slack $slack before repair, stage margin $margin"
if {$slack < $margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
}
report_wns
report_tns

# Drive each output port of a block from one strong buffer, kept through later repair
# A slice's area pins are reached by the top's trunk over the slice, where the top has no rows, so
# the first repeater can be 100 um or more away and the port's own driver has to carry that wire.
if {[info exists ::env(OUTPUT_PORT_BUFFER)] && $::env(OUTPUT_PORT_BUFFER) ne ""} {
  set strong [get_lib_cells */$::env(OUTPUT_PORT_BUFFER)]
  set block [ord::get_db_block]
  set resized 0
  set moved 0
  set kept 0
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
      set inst [get_cells -of_objects $pin]
      if {![string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} {
        incr kept
        continue
      }
      replace_cell $inst $strong
      set_dont_touch $inst
      incr resized

      # Move the buffer onto its pin, so that no slice wire lies between the buffer and the top.
      # Left where the placer put it, the buffer of a scan output drove up to 100 um of slice
      # wire to a pin at the slice's north edge, and the top read 329 to 373 ps of slew there.
      set pin_box [[$block findBTerm [get_property $port name]] getBBox]
      set buffer [$block findInst [get_property $inst name]]
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}] [$pin_box yMin]
      incr moved
    }
  }
  puts "place_repair: $resized output port drivers set to $::env(OUTPUT_PORT_BUFFER) and $moved moved onto their pins, $kept drivers not buffers left as they are"
}
