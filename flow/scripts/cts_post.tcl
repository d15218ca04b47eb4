# Macro clocks and timing repair after the clock tree

set block [ord::get_db_block]

proc is_register_clock {iterm} {
  expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

# Walk from a clock port through buffers and inverters only, and list the leaf nets that reach
# registers with the clock in phase from a buffer, each with that buffer's place
proc leaf_nets {block port} {
  set start [[$block findBTerm $port] getNet]
  set queue [list [list $start 0]]
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![is_register_clock $iterm]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        set has_register 1
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|CLKBUF|HB|INV)} [$master getName] -> kind]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
    if {$has_register && !$inverted && $net ne $start} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  return $leaves
}

# Hang each macro on its own buffer beside the nearest leaf driver of its clock's register tree
# A macro's two clock pins load a leaf about as much as a hundred flops, so each macro gets a buffer of its
# own, fed from the same branch as that leaf to keep the registers' latency.
if {[llength $::macro_clock_pins] > 0} {
  set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  if {$macro_buffer eq "NULL"} {
    error "cts_post: no cell $::env(MACRO_CLOCK_BUFFER)"
  }
}
set leaves_by_net {}
set macro_nets {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "cts_post: $inst_name/$pin was on $net_name, which is no clock port's net"
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set iterm [[$block findInst $inst_name] findITerm $pin]

  # Share one buffer between the pins of a macro
  if {[dict exists $macro_nets $inst_name]} {
    $iterm connect [dict get $macro_nets $inst_name]
    continue
  }

  if {![dict exists $leaves_by_net $port]} {
    dict set leaves_by_net $port [leaf_nets $block $port]
  }
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_by_net $port] {
    lassign $leaf leaf_net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
      set best_xy [list $x $y]
    }
  }
  if {$best eq ""} {
    error "cts_post: no register leaf on the tree of $port for $inst_name/$pin"
  }

  # Add the buffer on the leaf driver's input net, where the leaf driver stands
  set leaf_driver ""
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
    }
  }
  set branch ""
  foreach candidate [$leaf_driver getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
      set branch [$candidate getNet]
    }
  }
  set name [string map {. _ / _ [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set buffered [odb::dbNet_create $block clknet_macro_$name]
  $buffered setSigType CLOCK
  foreach mterm [$macro_buffer getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $branch
    } else {
      [$buffer findITerm [$mterm getName]] connect $buffered
    }
  }
  $buffer setLocation {*}$best_xy
  $buffer setPlacementStatus PLACED
  $iterm connect $buffered
  dict set macro_nets $inst_name $buffered
  puts [format "cts_post: %s/%s on %s, beside %s, %.1f um away" $inst_name $pin [$buffered getName] \
    [$leaf_driver getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

global_connect

# Repair the test nets' slew with their case analysis lifted
# Design repair passes over nets that the constraints hold constant, while sign-off limits their slew
# in every mode; the constraints read below put the case analysis back.
if {[info exists ::env(TEST_PORTS)] && $::env(TEST_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
  estimate_parasitics -placement
  repair_design
}

# Read the constraints again with the tree built, so that port budgets follow the register arrivals
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup to the stage margin and hold on the built tree, then legalize the new cells
source $::env(STAGE_MARGINS_TCL)
set ::env(SETUP_SLACK_MARGIN) $::stage_margin_ps(cts)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
