# Doctored slice database for the CI gate

# Move the second macro 1 um into the first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set first [[lindex $macros 0] getBBox]
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {[$first xMin] + [$block getDbUnitsPerMicron]}] [$first yMin]
puts "damage: [[lindex $macros 1] getName] moved onto [[lindex $macros 0] getName]"

# Take one cell's supply pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set term [$inst findITerm VDD]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    $term disconnect
    puts "damage: [$inst getName]/VDD taken off its net"
    break
  }
}

# Remove the wire of one signal net
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "damage: wire of [$net getName] removed"
    break
  }
}
