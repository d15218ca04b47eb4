# Synthesis of one level

if {[llength $argv] != 4} {
  puts stderr "usage: gatesyn tools/synth.tcl LEVEL FILE_LIST SDC OUT_DIR"
  exit 2
}
lassign $argv level file_list sdc_file out_dir

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc read_list {path} {
  if {![file exists $path]} {
    puts stderr "synth: missing $path"
    exit 1
  }
  set channel [open $path]
  set entries {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend entries [lindex [split $line "\t"] 0] }
  }
  close $channel
  return $entries
}

set tech_dir [setting TECH_DIR build/tech]
file mkdir $out_dir
puts "synth: $level from $file_list with $sdc_file into $out_dir"

set_thread_count [setting SYNTH_THREADS 8]

# Read slow corner libraries, macros last
# The first library sets the units (ps, fF), and the macro's own view is in ns.
read_liberty {*}[read_list $tech_dir/liberty_SS.txt]
foreach extra [setting SYNTH_EXTRA_LIBS {}] { read_liberty $extra }
read_liberty {*}[read_list $tech_dir/liberty_macros.txt]
set_dont_use [read_list $tech_dir/dont_use.txt]

# Read layers and wire RC
read_lef {*}[read_list $tech_dir/lef.txt]
flow_source $tech_dir/layer_rc_$level.tcl

# Keep registers as written
# Registers must store the source's value and keep their names, so that equivalence and the
# sign-off's register check pair them, and constant or equal registers must stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Set tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read sources
set blackboxes [setting SYNTH_BLACKBOXES {}]
set options [list -top $level -ignore_assertions]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}[read_list $file_list]
puts "synth: black boxes: [expr {[llength $blackboxes] ? $blackboxes : {none}}]"

# Read constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc_file

# Keep every clock gate of the RTL, an always-enabled one too
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

synthesize

# Write netlist and register record
write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv

# Report timing at the constraints' period
report_results > $out_dir/$level.results.txt
report_estimate -path_count 4 > $out_dir/$level.estimate.txt
report_checks -path_count 20 -as_given > $out_dir/$level.timing.txt
report_wns -as_given >> $out_dir/$level.timing.txt
report_tns -as_given >> $out_dir/$level.timing.txt
report_cell_usage > $out_dir/$level.usage.txt

# Count cells by type and Vt
set vt_names {L LVT SL SLVT R RVT SRAM SRAM}
array set count {}
array set area {}
array set by_vt {}
set kinds {flop 0 gate 0 macro 0 box 0}
set total 0
set total_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} { set cell_area 0.0 }
  if {[regexp {^(.*)_ASAP7_75t_(L|SL|R|SRAM)$} $master -> type tag]} {
    set vt [dict get $vt_names $tag]
  } else {
    set type $master
    set vt -
  }
  if {[regexp {^(DFF|SDF)} $type]} {
    dict incr kinds flop
  } elseif {[string match ICG* $type]} {
    dict incr kinds gate
  } elseif {[string match fake* $type]} {
    dict incr kinds macro
  } elseif {$type in $blackboxes} {
    dict incr kinds box
  }
  set key [list $type $vt]
  if {![info exists count($key)]} {
    set count($key) 0
    set area($key) 0.0
  }
  incr count($key)
  set area($key) [expr {$area($key) + $cell_area}]
  if {$vt ne "-"} {
    if {![info exists by_vt($vt)]} { set by_vt($vt) 0 }
    incr by_vt($vt)
  }
  incr total
  set total_area [expr {$total_area + $cell_area}]
}
set channel [open $out_dir/$level.cells.txt w]
puts $channel [format "%-24s %-5s %8s %12s" type vt count area_um2]
foreach key [lsort [array names count]] {
  puts $channel [format "%-24s %-5s %8d %12.3f" {*}$key $count($key) $area($key)]
}
puts $channel ""
puts $channel [format "%-30s %8d %12.3f" "total cells" $total $total_area]
set standard [expr {$total - [dict get $kinds macro] - [dict get $kinds box]}]
puts $channel [format "%-30s %8d" "standard cells" $standard]
foreach vt [lsort [array names by_vt]] {
  puts $channel [format "%-30s %8d %11.1f%%" "$vt cells" $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($standard, 1)}]]
}
dict for {kind number} $kinds {
  puts $channel [format "%-30s %8d" "$kind instances" $number]
}
close $channel

puts "synth: $total cells ($standard standard cells), area [format %.1f $total_area] um2"
puts "synth: worst setup slack [format %.1f [worst_slack -max -as_given]] ps at the constraints' period"
puts "synth: reports in $out_dir"
