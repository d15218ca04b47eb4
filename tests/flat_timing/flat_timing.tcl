# Flat timing of the top with every slice

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# Read the kit and both netlists, and link the top over the slices' own cells
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ren_top -hier
puts "flat: $mode $corner, [llength [get_cells -hierarchical *]] instances linked"

# Annotate the top's nets and each slice's own nets
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  if {[llength [get_cells $slice]] != 1} {
    error "flat: no instance $slice"
  }
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Sort the drivers without parasitics: those with no load and the tie cells' constants do not time
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set counts {dangling 0 tie 0 loaded 0}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "flat: cannot find the unannotated driver $name"
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      incr loads
    }
  }
  if {$loads == 0} {
    dict incr counts dangling
  } elseif {[string match TIE* [get_property [$pin instance] ref_name]]} {
    dict incr counts tie
  } else {
    dict incr counts loaded
    if {[dict get $counts loaded] <= 10} {
      puts "flat: no parasitics on $name"
    }
  }
}
puts "flat: annotation [dict get $counts loaded] loaded drivers without parasitics,\
  [dict get $counts tie] tie cells and [dict get $counts dangling] drivers without load left out"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report, one corner a session
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts "flat: result $mode $corner setup_wns [sta::format_time [sta::worst_slack_cmd max] 2] setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 2] hold_wns [sta::format_time [sta::worst_slack_cmd min] 2] hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 2]"
