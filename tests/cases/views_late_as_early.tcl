# Late timing models standing in for the early ones

# Copy the views, linking all but the early models
set case_dir $build_dir/views_case
file delete -force $case_dir
file mkdir $case_dir
foreach view [list $design_name.lef ${design_name}_slow.lib ${design_name}_fast.lib $design_name.v] {
  file link -symbolic $case_dir/$view [file normalize $view_dir/$view]
}

# Write each late model again under its early name
foreach corner {slow fast} {
  set in [open $view_dir/${design_name}_$corner.lib]
  set out [open $case_dir/${design_name}_${corner}_early.lib w]
  while {[gets $in line] >= 0} {
    if {[regexp {^library \(} $line]} { set line "library (${design_name}_${corner}_early) \{" }
    puts $out $line
  }
  close $in
  close $out
}
set view_dir $case_dir
