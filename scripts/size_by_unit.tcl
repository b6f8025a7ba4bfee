# Cells by unit
yosys -import
source flow/doradito_cps/setup.tcl
file mkdir $build_dir

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with one module for every instance
# The module names end in the instance path, which sorts each module's cells into its unit.
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach cell $macro_cells {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name
setattr -set keep 1 t:$clock_gate_cell

# Map as the flow does, without flattening
yosys proc
opt_clean
memory_collect
memory_map
opt_clean
synth -top $design_name -noabc -nofsm -run :fine
opt -purge
synth -top $design_name -noabc -nofsm -run fine:
chformal -remove
delete t:\$print
opt -purge

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/size_abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps
opt_clean -purge

# Write the cells of every module
# Tie cells and port buffers are left out, since each module would get its own, while the flat netlist has a
# few at its top.
check -assert -mapped
tee -q -o $build_dir/size_stat.json stat -json
