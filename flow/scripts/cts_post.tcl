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

# Hang each macro on a pair of buffers of its own on its clock's register tree: a tap buffer on a net of
# the tree, beside that net's driver, and a macro buffer at the macro's clock pins, just outside its halo
# A macro's two clock pins load a leaf about as much as a hundred flops, so each macro gets buffers of
# its own. The tap keeps the tree's net to one buffer input, and the long wire to the macro is driven
# by the tap. On route 28 a single buffer stood beside the nearest leaf driver, 79 um from the pins,
# the macro was clocked about 90 ps after the registers at FF, and its 50 ps hold time then took about
# 700 hold buffers at the two macros' pin edges. Which net of the tree feeds the tap is chosen below,
# once the constraints are read again.

# A buffer's place beside a macro's clock pin, outside the macro's halo on the pin's edge
# The detailed placement after the repair below puts it on the nearest free site.
proc macro_buffer_site {block macro_box px py master} {
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round([expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 0}] * $dbu)}]
  set halo_y [expr {round([expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 0}] * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set edges [list \
    [list [expr {abs($px - [$macro_box xMin])}] [expr {[$macro_box xMin] - $halo_x - $width}] [expr {$py - $height / 2}]] \
    [list [expr {abs($px - [$macro_box xMax])}] [expr {[$macro_box xMax] + $halo_x}] [expr {$py - $height / 2}]] \
    [list [expr {abs($py - [$macro_box yMin])}] [expr {$px - $width / 2}] [expr {[$macro_box yMin] - $halo_y - $height}]] \
    [list [expr {abs($py - [$macro_box yMax])}] [expr {$px - $width / 2}] [expr {[$macro_box yMax] + $halo_y}]]]
  set nearest [lindex [lsort -integer -index 0 $edges] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $nearest 1], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([lindex $nearest 2], [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

# The nets from a branch of the tree up to its clock port, each driven by a buffer of the one above
proc feed_chain {net} {
  set chain [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set above ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set above [$iterm getNet]
      }
    }
    if {$above eq ""} {
      break
    }
    set net $above
    lappend chain $net
  }
  return $chain
}

# A pin's rising clock arrival at each corner, midway between early and late, as the constraints'
# clock-arrival procedures take a register's
proc clock_pin_arrival {clock pin} {
  set clock [lindex [get_clocks $clock] 0]
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set found {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "cts_post: no $head arrival at [get_full_name $pin] in corner $corner"
    }
    dict set found $corner [expr {($early + $late) / 2 - $rise}]
  }
  return $found
}

# Where a net's driver stands: its driving cell, or the first pin of its port
proc driver_site {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  error "cts_post: net [$net getName] has no driver"
}

# A clock buffer between two nets, placed
proc clock_buffer {block master name in_net out_net xy} {
  set buffer [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    [$buffer findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $in_net : $out_net}]
  }
  $buffer setLocation {*}$xy
  $buffer setPlacementStatus PLACED
  return $buffer
}

if {[llength $::macro_clock_pins] > 0} {
  set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  if {$macro_buffer eq "NULL"} {
    error "cts_post: no cell $::env(MACRO_CLOCK_BUFFER)"
  }
}
set leaves_by_net {}
set macro_nets {}
set ::macro_feeds {}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "cts_post: $inst_name/$pin was on $net_name, which is no clock port's net"
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set iterm [[$block findInst $inst_name] findITerm $pin]

  # Share the buffers between the pins of a macro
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
  set macro_box [[$block findInst $inst_name] getBBox]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_by_net $port] {
    lassign $leaf leaf_net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no register leaf on the tree of $port for $inst_name/$pin"
  }

  # The nearest leaf driver's input net is the first candidate for the tap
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
  set tapped [odb::dbNet_create $block clknet_macro_tap_$name]
  $tapped setSigType CLOCK
  set buffered [odb::dbNet_create $block clknet_macro_$name]
  $buffered setSigType CLOCK
  set tap [clock_buffer $block $macro_buffer clkbuf_macro_tap_$name $branch $tapped [driver_site $branch]]
  set buffer_xy [macro_buffer_site $block $macro_box $px $py $macro_buffer]
  clock_buffer $block $macro_buffer clkbuf_macro_$name $tapped $buffered $buffer_xy
  $iterm connect $buffered
  dict set macro_nets $inst_name $buffered
  lappend ::macro_feeds [list $inst_name $pin $port $tap [feed_chain $branch]]
  puts [format "cts_post: %s/%s on %s, its buffer at (%.2f, %.2f) um, %.1f um from the leaf driver %s" \
    $inst_name $pin [$buffered getName] [expr {[lindex $buffer_xy 0] / $dbu}] [expr {[lindex $buffer_xy 1] / $dbu}] \
    [expr {$best_distance / $dbu}] [$leaf_driver getName]]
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

# Feed each macro's tap buffer from the net of its branch nearest the leaves that clocks the macro no
# later than the registers' mean arrival at every corner
# The checkpoint macro's view asks 50 ps of hold and of setup at every corner. Its inputs come from
# registers, and its outputs go to registers with over 180 ps of hold and 500 ps of setup in hand on
# route 28, so a macro clocked with the registers or a little earlier needs no more hold delay on its
# inputs than a path between registers, and a tap nearest the leaves keeps its wire short.
foreach feed $::macro_feeds {
  lassign $feed inst_name pin port tap chain
  set clock_pin [get_pins $inst_name/$pin]
  set clock ""
  foreach candidate [all_clocks] {
    if {$port in [lmap source [$candidate sources] { get_full_name $source }]} {
      set clock [get_name $candidate]
    }
  }
  if {[llength $clock_pin] != 1 || $clock eq ""} {
    error "cts_post: no clock pin $pin on $inst_name, or no clock on port $port"
  }
  set registers [::clock_arrival::sinks $clock]
  if {[dict size $registers] == 0} {
    error "cts_post: no register arrivals of $clock"
  }
  set input ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set best ""
  foreach net $chain {
    $input disconnect
    $input connect $net
    $tap setLocation {*}[driver_site $net]
    estimate_parasitics -placement
    set macro [clock_pin_arrival $clock $clock_pin]
    set late ""
    set text {}
    dict for {corner pins} $registers {
      set mean [::clock_arrival::mean $pins]
      set gap [expr {[dict get $macro $corner] - $mean}]
      set late [expr {$late eq "" ? $gap : max($late, $gap)}]
      lappend text [format "%s %.1f ps against a register mean of %.1f ps" $corner [dict get $macro $corner] $mean]
    }
    puts [format "cts_post: %s/%s fed from %s: %s" $inst_name $pin [$net getName] [join $text {, }]]
    set best $net
    set best_late $late
    if {$late <= 0} {
      break
    }
  }
  $input disconnect
  $input connect $best
  $tap setLocation {*}[driver_site $best]
  puts [format "cts_post: %s/%s fed from %s, %.1f ps from the registers' mean at the later corner" $inst_name $pin [$best getName] $best_late]
}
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
