# Extracted parasitics and routed wires of one level

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Give each cut layer the set-up's via resistance, as the sign-off does, since the technology LEF has none
set values [open $::env(RC_LAYER_RC)]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $values]]
close $values
if {![llength $cuts]} {
  error "rc_data: no via resistance in $::env(RC_LAYER_RC)"
}
foreach {line via kilohms} $cuts {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

# Keep each wire segment an RC segment of its own (no merging), so that each carries one layer
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RC_RULES) -max_res 0
write_spef $::env(RC_OUT).spef

# Each signal net's extracted capacitance (ground and coupling) and resistance by the layer of the
# segment that carries it; a via's segment is named by its two metals, as M4/M5
set block [ord::get_db_block]
set table [open $::env(RC_OUT).layers.csv w]
puts $table "net,layer,capacitance_ff,resistance_ohm,segments"
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  array unset cap
  array unset res
  array unset count
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {![info exists cap($layer)]} {
      set cap($layer) 0.0
      set res($layer) 0.0
      set count($layer) 0
    }
    set cap($layer) [expr {$cap($layer) + [$rseg getCapacitance 0 1.0]}]
    set res($layer) [expr {$res($layer) + [$rseg getResistance 0]}]
    incr count($layer)
  }
  set name [string map {\" \\\"} [$net getName]]
  foreach layer [lsort [array names cap]] {
    puts $table "\"$name\",$layer,$cap($layer),$res($layer),$count($layer)"
  }
  incr written
}
close $table
if {!$written} {
  error "rc_data: no extracted signal net in $::env(RC_DEF)"
}
puts "rc_data: wrote the layers of $written signal nets to $::env(RC_OUT).layers.csv"
file copy -force $::env(RC_DEF) $::env(RC_OUT).def
puts "rc_data: wrote $::env(RC_OUT).spef, $::env(RC_OUT).layers.csv and $::env(RC_OUT).def"
