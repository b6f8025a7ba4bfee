# Doradito-CPS flat clock latency of the hand-off views
source flow/doradito_cps/setup.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set corner $::env(VIEW_CORNER)

# Link the netlist view with its parasitics and the functional constraints
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}
read_verilog $view_dir/$design_name.v
link_design $design_name
read_spef $view_dir/${design_name}_$corner.spef
read_sdc $view_dir/${design_name}_func.sdc
set_propagated_clock [all_clocks]

# Report the earliest and latest clock pin without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -clock {clk axi_clk}
