# Rename unit top level: global routing layers and capacity

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# Derate the cell layers as the kit's set-up does, and M6 and M7 less
# M6 and M7 carry no cell pins, and over the slices they are the only layers left, so the kit's
# quarter held back for pin access would turn most of the trunk into overflow.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Close M2 to M5 to global routes in the strip between the core's north edge and the die's
# The strip holds no pin and no cell. With M2 to M5 closed over the slices, the global router took
# the slices' release_count and restore_map buses, whose pins lie near the slices' north edge, to the
# column through the strip on M2 and M4, 53 tracks a gcell edge for up to 59 nets, and converged there
# or not by small changes of placement: a probe of route 28's placement read 106 tracks over the
# derated capacity, 93 of them in the strip, and 2 with the strip closed; the tree of the experiment
# that read 121 after it read 1 with the strip closed. Routes over the slices keep to M6 and M7.
# The die is not yet drawn at the floorplan, where this file is first read; the global route's set-up
# and the timing ECO read it again once it is.
if {![catch {ord::get_db_block} block] && $block ne "NULL" && $block ne ""} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$die dy] > 0} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set strip [list [expr {[$die xMin] / $dbu}] [expr {[$core yMax] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
    }
    puts "fastroute: M2 to M5 closed to global routes in the north strip {$strip} um"
  }
}
