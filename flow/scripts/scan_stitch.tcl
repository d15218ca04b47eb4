# Scan chain stitching by location

set block [ord::get_db_block]

# Place the cells roughly where the flow skipped its first global placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0 && [info exists ::env(ARRAY_GUIDE)] && $::env(ARRAY_GUIDE) ne ""} {
  # A level with a register-array guide starts each field's flops at the field's centre and places
  # the rest around them, its pins already placed by the floorplan. The chains below follow this
  # placement, and the flow's global placement then keeps the arrangement that they hold: placed
  # from the middle, the slice's array falls into one of two arrangements by small netlist changes.
  source $::env(ARRAY_GUIDE)
  set micron [$block getDbUnitsPerMicron]
  set guided 0
  foreach inst [$block getInsts] {
    if {[regexp {^g_reg\\\[\d+\\\]\.u_register\.(\w+?)\\\[\d+\\\]} [$inst getName] -> field] &&
        [dict exists $array_guide $field] && ![$inst isFixed]} {
      lassign [dict get $array_guide $field] x y
      $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $inst setPlacementStatus PLACED
      incr guided
    }
  }
  if {$guided == 0} {
    error "scan_stitch: the guide $::env(ARRAY_GUIDE) matches no register-array flop"
  }
  puts "scan_stitch: $guided register-array flops started at their field's centre, running a first global placement"
  global_placement -incremental -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
} elseif {$unplaced > 0} {
  puts "scan_stitch: $unplaced cells unplaced, running a first global placement"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Chain clocks, one per chain index, and the lengths of hardened blocks' own chains
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set segment_lengths {}
if {[info exists ::env(SCAN_SEGMENTS)] && $::env(SCAN_SEGMENTS) ne ""} {
  foreach {master report} $::env(SCAN_SEGMENTS) {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
        dict set segment_lengths $master $chain $length
      }
    }
    close $file
    if {![dict exists $segment_lengths $master]} {
      error "scan_stitch: no chain lengths in $report"
    }
  }
}

# Trace a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Remove a driver cone that feeds nothing, such as the tie behind a scan output
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_cone $input
    }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect scan flops and hardened blocks' chains with their clocks
set elements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^SDFHx\d_ASAP7_75t_} $master_name]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [centre [$inst getBBox]] x y
    lappend elements [dict create name [$inst getName] clock $clock x $x y $y length 1 \
      si [$inst findITerm SI] so [$inst findITerm QN] sync [string match *sync_meta* [$inst getName]]]
  } elseif {[dict exists $segment_lengths $master_name]} {
    set clock [clock_root [[$inst findITerm clk] getNet]]
    lassign [centre [$inst getBBox]] x y
    dict for {chain length} [dict get $segment_lengths $master_name] {
      lappend elements [dict create name "[$inst getName]/chain$chain" clock $clock x $x y $y \
        length $length si [$inst findITerm "scan_in\[$chain\]"] so [$inst findITerm "scan_out\[$chain\]"] sync 0]
    }
  }
}
puts "scan_stitch: [llength $elements] scan elements"
set stray [lmap element $elements {
  if {[dict get $element clock] in $chain_clocks} { continue }
  list [dict get $element name] [dict get $element clock]
}]
if {[llength $stray] > 0} {
  error "scan_stitch: [llength $stray] scan elements on no chain clock, first [lindex $stray 0]"
}

# Free every scan input and block scan output, and the scan ports, from what the RTL tied them to
set loose {}
foreach element $elements {
  foreach pin {si so} {
    set iterm [dict get $element $pin]
    if {$pin eq "so" && [dict get $element length] == 1} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend loose [$iterm getNet]
      $iterm disconnect
    }
  }
}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  if {[$port getNet] ne "NULL"} {
    lappend loose [$port getNet]
    $port disconnect
  }
}
foreach name [lsort -unique [lmap net $loose { $net getName }]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_cone $net
  }
}

# Split each clock's elements into its chains by x at about equal lengths, then snake through 10 um columns
set column [expr {10.0 * [$block getDbUnitsPerMicron]}]
set report [list "# chain clock length scan_in scan_out first last"]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  set members {}
  foreach element $elements {
    if {[dict get $element clock] eq $clock} {
      lappend members [list $element [dict get $element length] [dict get $element x]]
    }
  }
  set members [lsort -real -index 2 $members]
  set total 0
  foreach member $members {
    incr total [lindex $member 1]
  }
  if {$total == 0} {
    error "scan_stitch: no scan elements on clock $clock"
  }
  set groups {}
  set sum 0
  set group 0
  foreach member $members {
    set target [expr {$total * ($group + 1) / double([llength $chains])}]
    set length [lindex $member 1]
    if {$group < [llength $chains] - 1 && $sum + $length / 2.0 > $target} {
      incr group
    }
    dict lappend groups $group [lindex $member 0]
    incr sum $length
  }
  if {[dict size $groups] != [llength $chains]} {
    error "scan_stitch: clock $clock has too few elements for [llength $chains] chains"
  }

  # Keep the level's own flops nearest the scan ports as the ends of every chain
  # A block's chain pins keep only their part of the port budget, and flat timing counts the port
  # budgets from a mean clock arrival that can fall inside a block, so each port path must be short
  # whichever reference it is timed from. Chain 3 ended 264 um from its port and missed flat timing.
  set reserved {}
  set taken {}
  foreach group [dict keys $groups] chain $chains {
    foreach end {first last} port_name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [centre [[$block findBTerm $port_name] getBBox]] port_x port_y
      set best ""
      set best_distance 0
      foreach member $members {
        set element [lindex $member 0]
        if {[dict get $element length] != 1 || [dict get $element sync] || [string match *sync_q* [dict get $element name]] ||
            [dict get $element name] in $taken} {
          continue
        }
        set distance [expr {abs([dict get $element x] - $port_x) + abs([dict get $element y] - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $element
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "scan_stitch: clock $clock has no flop of its own left for the $end end of chain $chain"
      }
      lappend taken [dict get $best name]
      dict set reserved $chain $end $best
    }
  }

  foreach group [dict keys $groups] chain $chains {
    set keyed {}
    foreach element [dict get $groups $group] {
      if {[dict get $element name] in $taken} {
        continue
      }
      set strip [expr {int([dict get $element x] / $column)}]
      set rise [expr {$strip % 2 ? -[dict get $element y] : [dict get $element y]}]
      lappend keyed [list $element $strip $rise]
    }
    set snake [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    set order [lmap member $snake { lindex $member 0 }]

    # End at the element nearer the scan output port, since a chain's output path has the least slack
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL"} {
      error "scan_stitch: no port scan_in\[$chain\]"
    }
    lassign [centre [$scan_out getBBox]] port_x port_y
    set first [lindex $order 0]
    set last [lindex $order end]
    if {abs([dict get $first x] - $port_x) + abs([dict get $first y] - $port_y) <
        abs([dict get $last x] - $port_x) + abs([dict get $last y] - $port_y)} {
      set order [lreverse $order]
    }

    # Begin and end on the flops kept for this chain
    if {[dict exists $reserved $chain]} {
      set order [linsert $order 0 [dict get $reserved $chain first]]
      lappend order [dict get $reserved $chain last]
    }

    # Follow each synchronizer's first stage with its second stage
    # The first stage may feed no flop but its own second stage, so its scan output goes there too.
    foreach element $order {
      if {![dict get $element sync]} {
        continue
      }
      set partner [string map {sync_meta sync_q} [dict get $element name]]
      set at [lsearch -exact [lmap entry $order {dict get $entry name}] $partner]
      if {$at < 0} {
        error "scan_stitch: chain $chain holds [dict get $element name] but not $partner"
      }
      set moved [lindex $order $at]
      set order [lreplace $order $at $at]
      set index [lsearch -exact [lmap entry $order {dict get $entry name}] [dict get $element name]]
      set order [linsert $order [expr {$index + 1}] $moved]
    }

    # Never end on a synchronizer's first stage
    if {[dict get [lindex $order end] sync]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict get [lindex $order $index] sync]} {
          break
        }
      }
      if {$index < 0} {
        error "scan_stitch: chain $chain holds only synchronizer stages"
      }
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }

    # Wire scan input, elements and scan output
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set length 0
    set step 0
    foreach element $order {
      [dict get $element si] connect $net
      set so [dict get $element so]
      set net [$so getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$step"]
        $so connect $net
      }
      incr length [dict get $element length]
      incr step
    }
    $scan_out connect $net
    lappend report "$chain $clock $length scan_in\[$chain\] scan_out\[$chain\] [dict get [lindex $order 0] name] [dict get [lindex $order end] name]"
    puts "scan_stitch: chain $chain on $clock, [llength $order] elements, $length flops"
  }
}

# Record the chains
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
  set report_file $::env(SCAN_REPORT)
}
set file [open $report_file w]
puts $file [join $report "\n"]
close $file
puts "scan_stitch: wrote $report_file"
