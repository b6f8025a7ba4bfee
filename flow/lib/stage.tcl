# Stage loading and saving

# Read the kit and macro views at the slow corner
# The kit's Liberty files carry timing groups on output pins, which STA-1212 reports by the hundred.
proc read_views {} {
  suppress_message STA 1212
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Set wire parasitics for estimates
# The platform leaves M8 and M9 without resistance, which stops drop analysis, so they get the extraction rules' values.
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

# Read the constraints of the functional mode
proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
}

# Open the database of an earlier stage
proc load_stage {stage} {
  read_views
  read_db $::build_dir/$stage.odb
  set_dont_use $::dont_use_cells
  read_constraints
  set_parasitics
  set ::stage_start [clock seconds]
}

# Write the database and note the stage time
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "Stage $stage written to $::build_dir/$stage.odb after $seconds s"
}

# Report cells and slack at the end of a stage
proc report_summary {stage} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: %d cells, %.1f um2 of cells" $stage $cells $area]
  report_worst_slack -max
  report_tns
}

# Round a length to a multiple of a grid step
proc snap {value step} {
  return [format %.4f [expr {round($value / $step) * $step}]]
}

# Instances of a master, sorted by name
proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found]
}
