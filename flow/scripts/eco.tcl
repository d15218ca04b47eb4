# Timing ECO on a routed level

# Load the routed database with each corner's libraries and extracted parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  puts [format "eco: before, %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Note each cell's master and place, so that changed cells can be told from the rest
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with the fillers out of the way
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize new and resized cells only; unchanged cells are held where they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, then route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the patched level
write_db $::env(ECO_OUT)/eco.odb
write_def $::env(ECO_OUT)/eco.def
puts "eco: wrote $::env(ECO_OUT)/eco.odb and eco.def"
