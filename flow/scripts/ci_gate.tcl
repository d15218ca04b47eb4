# Gate checks on a routed level

set out [open $::env(GATE_OUT) w]
proc record {args} {
  puts $::out [join $args "\t"]
  flush $::out
}

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)
set block [ord::get_db_block]

# Damage the database first when a test asks for it
if {[info exists ::env(GATE_EDIT)] && $::env(GATE_EDIT) ne ""} {
  puts "ci_gate: editing the database with $::env(GATE_EDIT)"
  source $::env(GATE_EDIT)
}
set ::clock_tree_built 1

# Read the constraints between markers, so that their warnings can be told apart
puts "ci_gate: sdc begin $::env(GATE_SDC)"
read_sdc $::env(GATE_SDC)
puts "ci_gate: sdc end"
set_propagated_clock [all_clocks]

# List unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $::env(GATE_OUT).setup
record setup $::env(GATE_OUT).setup

# Mark those that still have a setup check, so that only their hold is cut by an exception
set channel [open $::env(GATE_OUT).setup]
foreach line [split [read $channel] "\n"] {
  if {![string match "  *" $line]} { continue }
  set name [string trim $line]
  set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {$object eq ""} {
    record lost $name
  } elseif {[llength [find_timing_paths -to $object -path_delay max]]} {
    record hold_cut $name
  }
}
close $channel

if {$::env(GATE_LAYOUT)} {
  # Check the placement
  if {[catch {check_placement -verbose -report_file_name $::env(GATE_OUT).placement} message]} {
    record placement [string map {"\n" " "} $message]
  }

  # Check every macro against the die, the grid and the other macros
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED COVER}} {
      record macro $name "status $status"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      record macro $name "outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      record macro $name "origin $x $y off the $grid grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [lindex $macros $j] other bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        record macro $name "overlaps $other"
      }
    }
  }
  record macros [llength $macros]

  # Find supply pins on no net
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      incr supply_pins
      if {[$term getNet] eq "NULL"} {
        record supply "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  record supply_pins $supply_pins

  # Give a supply net without pins a pin at each of its feed points, so that the grid check has
  # terminals; a level fed from bumps has no supply pins of its own
  set dbu [$block getDbUnitsPerMicron]
  foreach {net_name layer_name x y} $::env(GATE_FEEDS) {
    set net [$block findNet $net_name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
      record grid $net_name "feed point on a missing net or layer $layer_name"
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbBTerm_create $net ${net_name}_feed
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$cx - 50}] [expr {$cy - 50}] [expr {$cx + 50}] [expr {$cy + 50}]
    $pin setPlacementStatus FIRM
  }

  # Check that each supply net is in one piece
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set name [$net getName]
    if {[catch {check_power_grid -net $name -error_file $::env(GATE_OUT).grid_$name} message]} {
      record grid $name [string map {"\n" " "} $message]
    } else {
      record grid_ok $name
    }
  }

  # Find signal nets with two or more pins and no wire
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} {
      record unrouted [$net getName]
    } else {
      incr routed
    }
  }
  record routed $routed
}

record done
close $out
