# Doradito-CPS layout pictures
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]
set ::clock_tree_built 1
load_corners $stage
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
set image_dir $build_dir/images
file mkdir $image_dir

# Frame the whole die
# Without an area the offscreen window has no size yet and no image is written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
proc picture {name} {
  save_image -area $::area -width 700 $::image_dir/${::stage}_$name.png
  puts "Wrote $::image_dir/${::stage}_$name.png"
}
gui::clear_highlights -1
gui::clear_selections

# Draw cells and signal wires without the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
picture layout

# Draw the estimated routing congestion
# A database read back holds no global routing grid, so the map is the wire-density estimate (RUDY) of the placement.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
picture congestion
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

# Draw the clock nets with the clock buffers, gates and macros
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Instances/Macro" visible true
picture clock

# Draw the tree's latencies at the slow corner
gui::show_widget "Clock Tree Viewer"
save_clocktree_image -clock clk -scene slow -width 1600 -height 900 $image_dir/${stage}_clock_tree.png
puts "Wrote $image_dir/${stage}_clock_tree.png"
gui::hide_widget "Clock Tree Viewer"
