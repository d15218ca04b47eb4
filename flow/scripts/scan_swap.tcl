# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the plain flops first, since the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each by its scan twin under the same name and nets
# The library has no way to swap masters with different pins, so the flop is rebuilt.
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin SDFHx${drive}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: replaced $swapped flops with scan flops, scan enable on [$enable_net getName]"
if {$swapped == 0} {
  error "scan_swap: found no flop to replace"
}
