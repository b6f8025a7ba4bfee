# Doradito-CPS hand-off views
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# Pick the view
# A constraints session writes the SDC of one mode at both corners, and the functional one also the abstract and
# the netlists. A model session writes the timing model of one corner, with only that corner loaded, because with
# both loaded the fast model would take the slow clock-to-output times.
set view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "func"}]
set corners [expr {$view in {slow fast} ? [list $view] : {slow fast}}]

# Open the final database with its extracted parasitics
read_corner_views $corners
read_db $build_dir/final.odb
set_dont_use $dont_use_cells
set_parasitics
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

if {$view in {func shift}} {
  # Resolve the mode's constraints on this layout
  # The port budgets refer to the register nearest the mean clock arrival, which write_sdc names explicitly.
  read_sdc constraints/doradito_cps_$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/${design_name}_$view.sdc
  puts "Constraints of the $view mode written to $view_dir/${design_name}_$view.sdc"
}

if {$view eq "func"} {
  # Write the abstract with the occupied layers blocked over the whole macro
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

  # Write the netlists without physical cells
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} { lappend physical_cells [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_cells $view_dir/$design_name.v
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $view_dir/${design_name}_power.v
  puts "Abstract and netlists written to $view_dir"
}

if {$view in {slow fast}} {
  # Read the functional constraints without their driving cells
  # write_timing_model counts an input's driving cell into every arc of the macro, the clock ports' included, and
  # the parent applies its own drivers.
  set model_sdc $build_dir/views_model_$view.sdc
  set in [open $view_dir/${design_name}_func.sdc]
  set out [open $model_sdc w]
  foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} { puts $out $line }
  }
  close $in
  close $out
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Write the timing model of this corner
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $view_dir/${design_name}_$view.lib
  puts "Timing model of the $view corner written to $view_dir/${design_name}_$view.lib"
}
