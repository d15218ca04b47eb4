# Early slice timing views

# Read one corner, given by CORNER (SS, TT or FF) and its role
set corner $::env(CORNER)
set role $::env(ROLE)
set tech_dir build/tech
set out_dir $::env(OUT_DIR)
puts "slice_views: $corner ($role) from build/ren_slice/synth/ren_slice.v"

foreach list [list $tech_dir/liberty_$corner.txt $tech_dir/liberty_macros.txt] {
  set channel [open $list]
  foreach path [split [string trim [read $channel]] "\n"] { read_liberty $path }
  close $channel
}

read_verilog build/ren_slice/synth/ren_slice.v
link_design ren_slice

# Leave out the input drivers, which a view would count into every arc
set ::timing_view 1
read_sdc constraints/ren_slice.func.sdc

file mkdir $out_dir
write_timing_model -library_name ren_slice_$role $out_dir/ren_slice_$role.lib
puts "slice_views: wrote $out_dir/ren_slice_$role.lib"
