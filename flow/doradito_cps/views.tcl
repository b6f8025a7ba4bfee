# Doradito-CPS hand-off views

# Load one corner only
# With both corners loaded, the fast timing model would take the slow clock-to-output times.
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set ::clock_tree_built 1
load_corners final [list $corner]
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set view_dir $build_dir/views
file mkdir $view_dir

# Write the constraints, abstract and netlist once
if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/$design_name.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} { lappend physical_cells [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_cells $view_dir/$design_name.v
}

# Drive the inputs ideally
# The model would otherwise count the SDC's driving cell into every arc, clock ports included, and the parent
# applies its own drivers.
set_drive 0 [all_inputs]

# Write the timing model of this corner
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
puts "Views at the $corner corner written to $view_dir"
