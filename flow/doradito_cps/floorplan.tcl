# Doradito-CPS floorplan
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set stage_start [clock seconds]

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $design_name
set_dont_use $dont_use_cells

# Strip the mapper's buffers
# ABC buffers for its own load model, about one cell in ten. Placement repair buffers again where wires need it.
remove_buffers

# Swap flops for scan flops before sizing
swap_scan_flops $scan_skip
read_constraints
set_parasitics

# Sum cell and macro area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Lay the core inside the fixed outline
# Widths step by 0.432 um and heights by 2.16 um, so rows, sites and the M4 and M5 tracks repeat at the core edges.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {length step} [list $core_width 0.432 $core_height 2.16] {
  if {abs($length - [snap $length $step]) > 1e-6} { error "core side $length um is off the $step um grid" }
}
puts [format "Core %.3f x %.3f um, %.2f%% starting utilization with %.0f um2 of cells and %.0f um2 of macros" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Lay out the bank columns from west to east
# Columns 0 and 1 face the west crossbar channel, columns 2 and 3 the east one, and columns 1 and 2 stand back to
# back. The strips at the edges share what is left, with more to the east for the return FIFO.
set banks [insts_of fakeram7_256x256]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set strips [expr {$core_width - 4 * $bank_width - 2 * $channel_width}]
set west_strip [snap [expr {0.4 * $strips}] 0.432]
set column_x {}
lappend column_x [expr {$core_margin + $west_strip}]
lappend column_x [expr {[lindex $column_x 0] + $bank_width + $channel_width}]
lappend column_x [expr {[lindex $column_x 1] + $bank_width}]
lappend column_x [expr {[lindex $column_x 2] + $bank_width + $channel_width}]

# Stack two bank rows from the south edge
# The rows stand flush with the core edge, so no sliver of short rows is left under them.
set south_top [expr {$core_margin + [snap [expr {0.6 * $core_height}] 2.16]}]
set row_y [list $core_margin [snap [expr {$core_margin + $bank_height + 2 * $bank_halo}] 2.16]]
if {[lindex $row_y 1] + $bank_height > $south_top} {
  error "two bank rows need [expr {2 * $bank_height + 2 * $bank_halo}] um, the southern 60% has [expr {$south_top - $core_margin}] um"
}

# Place bank b in column b/2, row b%2, with its pins toward its channel
# The bank index is the first number in the instance name (the generate index of the bank wrapper).
foreach bank $banks {
  regexp {\d+} [$bank getName] index
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  place_macro -macro_name [$bank getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $bank_orientations $column]
}

# Put the payload and table SRAMs on the north edge
# The payload SRAM sits west of centre beside the dependency engine, the table SRAM east of it toward the
# issue port, both with their pins to the east.
set core_top [expr {$core_margin + $core_height}]
set core_middle [expr {$core_margin + $core_width / 2}]
set payload [lindex [insts_of fakeram7_128x64] 0]
set table [lindex [insts_of fakeram_256x64] 0]
set payload_height [expr {[[$payload getMaster] getHeight] / double($dbu)}]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set payload_width [expr {[[$payload getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$payload getName] -orientation $payload_orientation \
  -location [list [snap [expr {$core_middle - $payload_width - $channel_width / 2}] 0.432] [expr {floor(($core_top - $payload_height) / 2.16 + 1e-6) * 2.16}]]
place_macro -macro_name [$table getName] -orientation $table_orientation \
  -location [list [snap [expr {$core_middle + $core_width / 6}] 0.432] [expr {floor(($core_top - $table_height) / 2.16 + 1e-6) * 2.16}]]
foreach inst [concat $banks $payload $table] {
  $inst setPlacementStatus FIRM
}

# Keep the crossbar channels below full density
# Each channel holds the bank registers of four banks and carries their pins on M4, so placement stops at 65% there.
set block [ord::get_db_block]
foreach x [list [expr {[lindex $column_x 0] + $bank_width}] [expr {[lindex $column_x 2] + $bank_width}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round(($x + $channel_width) * $dbu)}] [expr {round(([lindex $row_y 1] + $bank_height) * $dbu)}]]
  $blockage setMaxDensity 65
}

# Keep the dependency engine's select logic below full density
# The detailed router's last violations lay there, west of the die's middle above the banks: in run s2 at x 52 to
# 81 um, y 209 to 257 um; in run s7 at x 65 to 75 um, y 225 to 245 um, where the age matrix and its select logic
# have 2.9 times the die's pins per um2; and in run s11, whose routing of the repair's changes did not clear x 55
# to 80 um, y 255 to 290 um. Placement stops at 65% over the box that holds all three, as in the channels.
set blockage [odb::dbBlockage_create $block [expr {round(50 * $dbu)}] [expr {round(210 * $dbu)}] \
  [expr {round(85 * $dbu)}] [expr {round(295 * $dbu)}]]
$blockage setMaxDensity 65

# Cut rows around the macros and insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $bank_halo -halo_width_y $bank_halo

save_stage floorplan
