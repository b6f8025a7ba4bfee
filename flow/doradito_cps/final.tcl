# Doradito-CPS final database and reports
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl

# Pick the mode
# The functional session writes the database, DEF, netlist and parasitics. A shift session reads them back with
# the shift constraints and writes only its reports.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set sdc_files [list constraints/doradito_cps_$mode.sdc]
set ::clock_tree_built 1
set report_dir $build_dir/reports
file mkdir $report_dir

if {$mode eq "func"} {
  load_corners eco
  set_propagated_clock [all_clocks]

  # Write the database, DEF and netlist before extraction
  # extract_parasitics drops the router's patches from the database, so everything is written from the routed state.
  global_connect
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} { lappend physical_cells [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_cells $build_dir/final.v

  # Extract parasitics
  # The kit has one extraction rule set, so the slow and fast files hold the same values.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $build_dir/final_$corner.spef
  }
  file delete -force $design_name.totCap
} else {
  load_corners final
  set_propagated_clock [all_clocks]
}

# Annotate each corner with its own parasitics
# The constraints are read again afterwards, as sign-off reads them, so that the port budgets count from the
# register at the mean arrival of the extracted tree. Read before the parasitics in run s3, they took another
# register, and hold at SS read -14.8 ps where the views read +0.9 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]

# Report timing by corner
foreach corner {slow fast} {
  set prefix $report_dir/final_${mode}_$corner
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end > ${prefix}_setup.rpt
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} >> ${prefix}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -format end > ${prefix}_hold.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} >> ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > ${prefix}_electrical.rpt
  puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# Report the clock tree and the layout
if {$mode eq "func"} {
  report_summary final
  report_clock_tree $report_dir/final_clock.rpt
  report_sram_offsets $report_dir/final_sram.rpt
  report_design_area
  save_image -resolution 0.25 $build_dir/final.png
}
