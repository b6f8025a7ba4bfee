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

# Move each instance that the detailed router stopped on by one site, and drop the wires of its nets
# The router stops with DRT-1231 when a pin shape reaches a few nm into a worker's window that holds none of its
# access points. In run s5 two scan flops crossed a window edge by 4 and 11 nm with their M2 pin bars, and a
# move of one site takes the bar across.
proc nudge_instances {file} {
  if {![file readable $file]} return
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set channel [open $file]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "nudge: no instance $name"
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set moved 0
    foreach dx [list $step [expr {-$step}]] {
      set clear 1
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] <= [$box xMin] + $dx || [$other_box xMin] >= [$box xMax] + $dx} continue
        set clear 0
        break
      }
      if {$clear} {
        $inst setLocation [expr {$x + $dx}] $y
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "nudge: no free site beside $name"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Nudge: moved $name by [expr {$dx / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um"
  }
}
