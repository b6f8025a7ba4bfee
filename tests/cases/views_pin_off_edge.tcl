# Abstract with cmd_valid off the north edge

# Copy the views, linking all but the abstract
set case_dir $build_dir/views_case
file delete -force $case_dir
file mkdir $case_dir
foreach view [list ${design_name}_slow.lib ${design_name}_slow_early.lib ${design_name}_fast.lib ${design_name}_fast_early.lib \
  $design_name.v] {
  file link -symbolic $case_dir/$view [file normalize $view_dir/$view]
}

# Move the pin 1 um into the macro
set in [open $view_dir/$design_name.lef]
set out [open $case_dir/$design_name.lef w]
set inside 0
while {[gets $in line] >= 0} {
  if {[string match "*PIN cmd_valid" $line]} { set inside 1 }
  if {[string match "*END cmd_valid" $line]} { set inside 0 }
  if {$inside && [regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> head x0 y0 x1 y1]} {
    set line [format "%s %s %.3f %s %.3f ;" $head $x0 [expr {$y0 - 1}] $x1 [expr {$y1 - 1}]]
  }
  puts $out $line
}
close $in
close $out
set view_dir $case_dir
