# Timing ECO on a routed level

# Report the worst slack of each corner
proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "routed_repair: %s, %s setup %.1f hold %.1f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "routed_repair: %s, tns %.1f, slew violations %d, cap violations %d" $label \
    [total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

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
source $::env(ROUTING_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Timing on the routed wires as the flow left them
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack before

# Port budgets also from the whole unit's mean clock arrival
# The SDC counts port budgets from the register nearest the mean clock arrival of the registers
# that the session sees. At the top those are the top's own, which the tree may clock after or before
# the slices' registers inside their views, so flat timing, which sees every register, counts from
# another mean (route 26: 35.1 ps earlier at SS, 15.8 ps at FF) and read hold misses at input ports
# that the top met. Each block's views come with its registers' count and mean arrival from its clock pin at
# each corner (ECO_BLOCK_ARRIVALS, corner:file pairs); the unit's mean adds them to the top's, and
# a top register, its arrival offset to the unit's mean, becomes a second reference for each port
# delay on the clock, so that the repair below meets each port's setup and hold from both. Flat
# timing of an experiment on 2026-12-22, whose top registers were reached before the unit's mean
# (13.6 ps at SS, 10.7 ps at FF), missed setup at an input (dec_group[79], -3.8 ps) and hold at an
# output (dsp_group[279], -5.0 ps) where the top met both, as route 26 had missed hold at an input.
proc eco_pin_arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "routed_repair: no $clock arrival at [get_full_name $pin] at $corner"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($early + $late) / 2 - $rise}]
}

proc eco_port_unit_reference {clock master arrivals} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend instances [$inst getName] }
  }
  if {[llength $instances] == 0} {
    error "routed_repair: no instance of $master for the unit's mean clock arrival"
  }
  set top [::clock_arrival::sinks $clock]
  set unit {}
  foreach item $arrivals {
    lassign [split $item :] corner file
    if {![dict exists $top $corner]} {
      error "routed_repair: no top register latencies at corner $corner"
    }
    if {![file exists $file]} {
      error "routed_repair: missing $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^registers (\d+)$} $text -> registers] || ![regexp -line {^mean_ps (\S+)$} $text -> latency] ||
        $registers == 0} {
      error "routed_repair: no register count and mean arrival in $file"
    }
    set pins [dict get $top $corner]
    set sum [tcl::mathop::+ {*}[dict values $pins]]
    set count [dict size $pins]
    foreach name $instances {
      set sum [expr {$sum + $registers * ([eco_pin_arrival [get_pins $name/clk] $clock $corner] + $latency)}]
      incr count $registers
    }
    dict set unit $corner [expr {double($sum) / $count}]
    puts [format "routed_repair: %s at %s, top registers' mean %.1f ps, the unit's %.1f ps (%d registers, %d in %d blocks)" \
      $clock $corner [::clock_arrival::mean $pins] [dict get $unit $corner] $count [expr {$registers * [llength $instances]}] [llength $instances]]
  }
  # A top register need not be reached at the unit's mean at any corner (on route 25 every one was
  # reached after it at SS), so the reference is the top register whose arrivals differ from the
  # unit's mean by the most nearly equal amount at every corner, less the middle of those amounts:
  # it then counts from within half their spread of the unit's mean at each corner (9.5 ps on
  # route 25; counting from the unit's mean at SS would have been 19 ps early at FF and left 569
  # endpoints under the hold margin there, against 219).
  set corners [dict keys $unit]
  set best ""
  set best_spread 0
  foreach pin [dict keys [dict get $top [lindex $corners 0]]] {
    set gaps {}
    foreach corner $corners {
      if {![dict exists $top $corner $pin]} { set gaps {}; break }
      lappend gaps [expr {[dict get $top $corner $pin] - [dict get $unit $corner]}]
    }
    if {![llength $gaps]} continue
    set spread [expr {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]
    if {$best eq "" || $spread < $best_spread} {
      set best $pin
      set best_spread $spread
      set offset [expr {([tcl::mathfunc::max {*}$gaps] + [tcl::mathfunc::min {*}$gaps]) / 2.0}]
    }
  }
  if {$best eq ""} {
    error "routed_repair: no top register with a clock arrival at every corner"
  }
  # A second delay of each kind at each port that the SDC times from this clock: the budget counts
  # from the reference's arrival less the offset, so an input's delay falls by the offset and an
  # output's rises by it
  write_sdc $::env(ECO_OUT)/eco_level.sdc
  set channel [open $::env(ECO_OUT)/eco_level.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set counts {input,min 0 input,max 0 output,min 0 output,max 0}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> direction line_clock] ||
        $line_clock ne $clock} {
      continue
    }
    # write_sdc splits a delay by edge where a port's edges differ
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -rise| -fall)? -(min|max) .*\[get_ports \{([^\}]*)\}\]$} $line -> \
          direction value line_clock edge side port_name]} {
      error "routed_repair: unread port delay in the SDC: $line"
    }
    set value [expr {$direction eq "input" ? $value - $offset : $value + $offset}]
    set_${direction}_delay $value -clock [get_clocks $clock] {*}[string trim $edge] -$side -add_delay -reference_pin $best \
      [get_ports $port_name]
    dict incr counts $direction,$side
  }
  dict for {kind count} $counts {
    if {$count == 0} {
      error "routed_repair: no [lindex [split $kind ,] 0] port with a [lindex [split $kind ,] 1] delay on $clock in the SDC"
    }
  }
  foreach corner $corners {
    puts [format "routed_repair: %s, port delays also timed from %s less %.1f ps (%s), %+.1f ps from the unit's mean" \
      $corner [get_full_name $best] $offset [join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }] \
      [expr {[dict get $top $corner $best] - $offset - [dict get $unit $corner]}]]
  }
}

if {[info exists ::env(ECO_BLOCK_ARRIVALS)] && $::env(ECO_BLOCK_ARRIVALS) ne ""} {
  eco_port_unit_reference core_clk $::env(ECO_BLOCK_MASTER) $::env(ECO_BLOCK_ARRIVALS)
  eco_slack "ports from the unit's mean"
}

# Cell area counts for little at the top, whose cells take a tenth of the core: price a point of
# period at 20 points of area, not the default 1.2, so that repair may size and buffer freely.
# Keep the input ports' buffers, which a first run took off rst_core_n.
set_opt_config -area_per_period 20 -keep_port_buffers 1

# First pass: setup repair on the routed wires, with the changed nets on global routes. The routed
# repair below leaves a clock that misses by over a tenth of its period as it is, and the top's
# routed wires miss by more than that before any repair.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_first_drc.rpt -verbose 0
puts "routed_repair: first pass, [finish_route] router markers left"
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack "first pass"

# Then rounds of repair on extracted wires; rounds that lose are undone by the command
repair_routed_timing -rounds $::env(ECO_ROUNDS) -all_gains \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 0]

# Stop on a marker that the router leaves, since the repaired database goes to sign-off
set markers [finish_route]
puts "routed_repair: $markers router markers left"
if {$markers > 0} {
  error "routed_repair: $markers router markers left after the repair"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_slack after
puts "routed_repair: cells [llength [$block getInsts]] against $cells_before before"
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $::env(ECO_OUT)/eco_setup_path.rpt
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded > $::env(ECO_OUT)/eco_hold_path.rpt

# Write the database under the routed stage's name, for the layout flow's fill, final report and GDS
write_db $::env(ECO_OUT)/5_route.odb
puts "routed_repair: wrote $::env(ECO_OUT)/5_route.odb"
