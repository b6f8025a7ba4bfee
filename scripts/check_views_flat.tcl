# Doradito-CPS hand-off netlist, parasitics and constraints
source flow/doradito_cps/setup.tcl
source scripts/views_ports.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set corner $::env(VIEW_CORNER)
set netlist [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$view_dir/$design_name.v"}]

# Read the kit at this corner and link the netlist view
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_name
puts "views: $netlist linked with [llength [get_cells *]] cells at the $corner corner"

# Stop here for the power netlist, which has no parasitics of its own
if {![info exists ::env(VIEW_SPEF)]} { exit 0 }

# Annotate the extracted parasitics and count the drivers left without
read_spef $view_dir/${design_name}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} { error "no annotation count in: $report" }

# Accept only drivers without loads, such as unread inputs, clock tree dummy loads and unused SRAM outputs
set loaded {}
foreach name [split $report \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
puts "views: ${design_name}_$corner.spef leaves $unannotated drivers unannotated, [llength $loaded] of them with loads"
if {[llength $loaded]} { error "drivers with loads but no parasitics: [lrange $loaded 0 9]" }

if {[info exists ::env(VIEW_SDC)]} {
  # Time the design under the hand-off constraints
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  puts [format "views: %s at the %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_SDC) $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
} else {
  # Measure the sampled ports flat, as the timing model does
  constrain_sample_ports
  set out [open $::env(VIEW_FIGURES) w]
  dict for {port values} [sample_port_figures] {
    dict for {name value} $values {
      puts $out [format "%s %s %.1f" $port $name $value]
    }
  }
  close $out
  puts "views: flat figures of the sampled ports written to $::env(VIEW_FIGURES)"
}
