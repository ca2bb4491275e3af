source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl
set corner [flow_env CORNER]
set dir $build_dir/abstract
file mkdir $dir

# The views are written from constraints without set_driving_cell, which would
# otherwise add the clock port's driver to every arc.
set views_sdc $dir/${design}_views_$corner.sdc
set in [open $sdc_file]
set out [open $views_sdc w]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $in
close $out

read_kit $corner
read_db $build_dir/6_final/6_final.odb
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final/final_$corner.spef

write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
