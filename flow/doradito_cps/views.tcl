# Doradito-CPS hand-off views
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# Pick the view
# A constraints session writes the SDC of one mode at both corners, and the functional one also the abstract and
# the netlists. A model session writes the late and early timing models of one corner, with only that corner
# loaded, because with both loaded the fast model would take the slow clock-to-output times.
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
  set model $view_dir/${design_name}_$view.lib
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $model
  puts "Timing model of the $view corner written to $model"

  # Measure each output's early and late arrival without derates
  # write_timing_model builds every clock-to-output table from the late arrival alone. Early analysis gives the
  # kit's pins the low end of their capacitance range, and an output behind a select can change first from another
  # register, so outputs change sooner than that table says. The early model, read with -min, moves each table by
  # the difference found here at the constraints' own loads.
  unset_timing_derate
  set shifts {}
  set moves {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {min max} {
        set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        if {$path ne ""} { lappend arrivals [sta::time_sta_ui [$path data_arrival_time]] }
      }
      if {[llength $arrivals] == 2} {
        dict set shifts $name $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
        lappend moves [dict get $shifts $name $edge]
      }
    }
  }
  unset -nocomplain path

  # Write the early model with the clock-to-output tables moved
  set early ${design_name}_${view}_early
  set in [open $model]
  set out [open $view_dir/$early.lib w]
  set port ""
  set edge ""
  set clocked 0
  set moved 0
  while {[gets $in line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
      set clocked 0
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
      set clocked [expr {$type eq "rising_edge"}]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set edge ""
    } elseif {$clocked && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      if {![dict exists $shifts $port $edge]} { error "no early and late arrival of $port $edge" }
      set shift [dict get $shifts $port $edge]
      set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
      set edge ""
      incr moved
    }
    puts $out $line
  }
  close $in
  close $out
  puts [format "Early timing model of the $view corner written to $view_dir/$early.lib, %d tables moved by %.1f to %.1f ps" \
    $moved [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]
}
