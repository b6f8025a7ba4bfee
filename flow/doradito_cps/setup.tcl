# Doradito-CPS flow settings

# Design and sources
set design_name doradito_cps
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design_name"}]
set rtl_dir [expr {[info exists ::env(FLOW_RTL)] ? $::env(FLOW_RTL) : "rtl"}]
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set sdc_files {constraints/doradito_cps_func.sdc}
set threads 8

# Kit views at the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set primary_vt [lindex $vt_tags 0]
set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# SRAM macros, typical views only
set macro_cells {fakeram7_256x256 fakeram_256x64 fakeram7_128x64}
set macro_lefs [lmap cell $macro_cells { string cat $platform_dir/lef/$cell.lef }]
set macro_libs [lmap cell $macro_cells { string cat $platform_dir/lib/NLDM/$cell.lib }]

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the scan flops come in by swap after synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set clock_gate_cell ICGx1_ASAP7_75t_L

# Synthesis
set clock_period_ps 1000
set abc_driver_cell BUFx2_ASAP7_75t_$primary_vt
set abc_load_ff 3.898

# Outline
# The outline was fixed at RTL freeze from the frozen netlist's cells and macros at 53% starting utilization,
# 1.4 times as tall as wide. It stays put for chip integration whatever later netlists give.
set die_width 239.760
set die_height 334.800
set core_margin 4.32

# Floorplan targets
set bank_orientations {MY R0 MY R0}
set table_orientation MY
set payload_orientation MY
set bank_halo 2.16
set channel_width 24.0

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_layers {M8 M9}

# Placement
set place_density 0.62

# Scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_skip {u_core_reset.reset_first* u_axi_reset.reset_first*}
set scan_domains {clk axi_clk}

# Clock tree
set sram_clock_levels 2
