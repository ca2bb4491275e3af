source flow/lib/flow.tcl
source flow/lib/views.tcl
source flow/[flow_env BLOCK]/setup.tcl
set view [flow_env VIEW]
set out_dir [flow_env VIEWS_DIR]
set work_dir [flow_env VIEWS_WORK]
set final_dir $build_dir/6_final
file mkdir $out_dir $work_dir

switch $view {
  netlist {
    read_lefs
    read_db $final_dir/6_final.odb
    write_verilog $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/${design}_power.v
  }

  reference {
    # REFERENCE LATENCIES
    # Flat timing picks each budget's reference register among the registers
    # of both levels at its own corner, and credits the clock path that the
    # reference shares with the port's register. The top alone sees neither
    # the lanes' registers nor that common path, so the boundary constraints
    # of the model take both from a flat session of the same corner.
    set corner [flow_env CORNER]
    set lane_dir [flow_env FLAT_LANE_DIR build/fdt_lane/6_final]
    # Both levels' memories, as flat timing reads them
    set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
    foreach lib [liberty_files $corner] {
      read_liberty $lib
    }
    read_verilog $lane_dir/final.v
    read_verilog $final_dir/final.v
    link_design $design
    read_spef $final_dir/final_$corner.spef
    foreach lane $lane_instances {
      read_spef -path $lane $lane_dir/final_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    # The lane's cascade memories, derated as in flat timing
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
    write_reference_latencies $out_dir/${design}_func.sdc $work_dir/${design}_reference_$corner.txt
  }

  model {
    # TIMING MODEL
    # One corner a session, from constraints without set_driving_cell, which
    # would otherwise add the clock port's driver to every arc.
    set corner [flow_env CORNER]
    read_kit $corner
    read_db $final_dir/6_final.odb
    read_spef $final_dir/final_$corner.spef
    set model_sdc $work_dir/${design}_model_$corner.sdc
    set drivers_sdc $work_dir/${design}_drivers_$corner.sdc
    split_driving_cells $sdc_file $model_sdc $drivers_sdc
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
    if {$corner eq "SS"} {
      write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
      clip_lef_to_die $out_dir/$design.lef $final_dir/final.def
    }

    # BOUNDARY CONSTRAINTS
    # The budgets count from the reference latencies of the flat session at
    # this corner. The port drivers come back first, because the budgets
    # count from the clock edge ahead of the clock port's driver.
    read_sdc $drivers_sdc
    write_boundary_sdc $out_dir/${design}_func.sdc $work_dir/${design}_reference_$corner.txt \
      $out_dir/${design}_$corner.sdc
  }

  sdc {
    # CONSTRAINTS
    # The port budgets count from the register nearest the mean clock
    # arrival, which the constraints pick on the extracted layout at the slow
    # corner. The timer writes them with that register named, so the written
    # file needs none of the procedures that picked it.
    set mode [flow_env MODE]
    read_kit SS
    read_db $final_dir/6_final.odb
    read_spef $final_dir/final_SS.spef
    set ::clock_tree_built 1
    read_sdc [dict get [dict create func $sdc_file shift $shift_sdc_file] $mode]
    set_propagated_clock [all_clocks]
    write_sdc $out_dir/${design}_$mode.sdc
    puts [format "views: $mode setup %.1f ps, hold %.1f ps" \
      [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }

  readback {
    # READ BACK
    # A fresh session with the written netlist, parasitics and lane model
    # must take the written constraints as they are, and time as the
    # layout did.
    set mode [flow_env MODE]
    set written $out_dir/${design}_$mode.sdc
    set budgets 0
    foreach command [sdc_commands $written] {
      if {[regexp {^\s*source\M|/opt/signoff|mean_arrival|clock_arrival} $command]} {
        error "views: $written still needs the sign-off procedures: $command"
      }
      if {[regexp {^set_(input|output)_delay } $command]} {
        if {![string match "*-reference_pin*" $command]} {
          error "views: a port budget in $written has no reference register: $command"
        }
        incr budgets
      }
    }
    if {$budgets == 0} {
      error "views: $written holds no port budget"
    }
    foreach lib [concat [liberty_files SS] [list $out_dir/fdt_lane_SS.lib]] {
      read_liberty $lib
    }
    read_verilog $out_dir/$design.v
    link_design $design
    read_spef $out_dir/${design}_SS.spef
    read_sdc $written
    puts [format "views: $mode setup %.1f ps, hold %.1f ps" \
      [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }

  default {
    error "views: unknown view $view"
  }
}
