# Read-back of the hand-off views

set check $::env(HANDOFF_CHECK)
set level $::env(HANDOFF_LEVEL)
set faults {}

# Run a step and take each warning or error that it prints as a fault
proc step {label body} {
  set ::step_text ""
  set failed [catch {uplevel #0 [list with_output_to_variable ::step_text $body]} message]
  foreach line [split $::step_text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend ::faults "$label: [string trim $line]"
    }
  }
  if {$failed} {
    lappend ::faults "$label: $message"
  }
  return $::step_text
}

# List a master's signal pins by name, with their directions
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $pins
}

# Report the pins that either side lacks or that point the other way
proc compare_pins {label reference pins} {
  set missing [lmap name [dict keys $reference] { if {[dict exists $pins $name]} continue; set name }]
  set extra [lmap name [dict keys $pins] { if {[dict exists $reference $name]} continue; set name }]
  set turned [lmap name [dict keys $pins] {
    if {![dict exists $reference $name] || [dict get $reference $name] eq [dict get $pins $name]} continue
    set name
  }]
  foreach {kind names} [list "missing" $missing "not in the LEF" $extra "of another direction" $turned] {
    if {[llength $names]} {
      lappend ::faults "$label: [llength $names] pins $kind ([join [lrange $names 0 4] {, }])"
    }
  }
  return [expr {[dict size $pins] - [llength $extra] - [llength $turned]}]
}

# Load the views and link the netlist
foreach lef $::env(HANDOFF_LEFS) {
  step "read_lef [file tail $lef]" [list read_lef $lef]
}
foreach lib $::env(HANDOFF_LIBS) {
  step "read_liberty [file tail $lib]" [list read_liberty $lib]
}
step "read_verilog [file tail $::env(HANDOFF_NETLIST)]" [list read_verilog $::env(HANDOFF_NETLIST)]
step "link_design $::env(HANDOFF_TOP)" [list link_design $::env(HANDOFF_TOP)]
set block [ord::get_db_block]
puts "handoff_check: $level $check, [file tail $::env(HANDOFF_NETLIST)] linked as [$block getName] with [llength [$block getInsts]] instances"

# Find every master without a timing view
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend faults "netlist: $count instances of $name have no Liberty view"
  }
}

if {$check eq "views"} {
  # Find the level's LEF master
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $level] ne "NULL"} {
      set master [$lib findMaster $level]
    }
  }
  if {$master eq ""} {
    lappend faults "no LEF master $level"
    set reference {}
  } else {
    set reference [lef_pins $master]

    # Require a power and a ground pin
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [$mterm getSigType]
      }
    }
    foreach kind {POWER GROUND} {
      if {$kind ni [dict values $supplies]} {
        lappend faults "LEF: no [string tolower $kind] pin among the supply pins ([join [dict keys $supplies] {, }])"
      }
    }
    puts "handoff_check: LEF $level, [$master getWidth] x [$master getHeight] dbu, [dict size $reference] signal pins,\
      supply pins [join [dict keys $supplies] {, }]"
  }

  # Hold each Liberty view to the LEF's signal pins
  foreach view $::env(HANDOFF_VIEWS) {
    set channel [open $view]
    set library ""
    regexp {library\s*\(\s*"?([^")\s]+)} [read $channel] -> library
    close $channel
    if {$library eq ""} {
      lappend faults "Liberty [file tail $view]: no library name"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$level/*] {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set matched [compare_pins "Liberty [file tail $view]" $reference $pins]
    puts "handoff_check: Liberty [file tail $view] (library $library), $matched of [dict size $reference] pins as in the LEF"
  }

  # Hold the level's own netlist to the LEF, or count the level's instances in its parent
  if {[$block getName] eq $level} {
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
      }
    }
    set matched [compare_pins "netlist ports" $reference $ports]
    puts "handoff_check: netlist ports, $matched of [dict size $reference] as in the LEF"
  } else {
    set placed [llength [lsearch -exact -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $level]]
    if {!$placed} {
      lappend faults "netlist: no instance of $level"
    }
    puts "handoff_check: netlist holds $placed instances of $level"
  }
} elseif {$check eq "parasitics"} {
  # Require parasitics on every driver that has a load
  step "read_spef [file tail $::env(HANDOFF_SPEF)]" [list read_spef $::env(HANDOFF_SPEF)]
  set text [step "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
  set loaded 0
  set idle 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set net [get_nets -of_objects $pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr loaded
      lappend faults "driver $name has [llength $loads] loads and no parasitics"
    } else {
      incr idle
    }
  }
  puts "handoff_check: [file tail $::env(HANDOFF_SPEF)] annotates every loaded driver but $loaded ($idle drivers without a load left out)"
} elseif {$check eq "constraints"} {
  # Read the constraints with no name that matches nothing
  step "read_sdc [file tail $::env(HANDOFF_SDC)]" [list read_sdc $::env(HANDOFF_SDC)]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend faults "constraints: no clock"
  }
  puts "handoff_check: [file tail $::env(HANDOFF_SDC)] read, clocks [join $clocks {, }]"
} else {
  lappend faults "no check named $check"
}

foreach fault $faults {
  puts "handoff_check: FAIL $level $check: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "handoff_check: PASS $level $check"
