# Hand-off LEF of a level

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Make supply pins of the straps on the top supply layer where the grid has none, because the
# grid is fed there from above and the parent must see where
set layer [$tech findLayer $::env(HANDOFF_SUPPLY_LAYER)]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "handoff_lef: [$net getName] has no strap on [$layer getName]"
  }
  puts "handoff_lef: [$net getName] pin on $straps [$layer getName] straps"
}

# Block every layer in use over the whole outline; the pins lie on the edges and the supply straps
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "handoff_lef: wrote $::env(HANDOFF_OUT) from [file tail $::env(HANDOFF_DB)]"
