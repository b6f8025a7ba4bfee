# Doradito-CPS pin edges

# Read the die size
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {$die_height / 2}]

# Put the streams on the west and east edges
# The bootstrap issue pins take the north half of the east edge, the return pins the south half.
set_io_pin_constraint -pin_names [get_ports hbm_*] -region left:*
set_io_pin_constraint -pin_names [get_ports bsi_*] -region right:$die_middle-$die_height
set_io_pin_constraint -pin_names [get_ports bsr_*] -region right:0-$die_middle

# Put the host ports on the north edge
set_io_pin_constraint -pin_names [get_ports {cmd_* s_axi_*}] -region top:*

# Put clocks at the south centre, resets and scan along the south edge
set clock_left [expr {$die_width / 2 - 10}]
set clock_right [expr {$die_width / 2 + 10}]
set_io_pin_constraint -pin_names [get_ports {clk axi_clk}] -region bottom:$clock_left-$clock_right
set_io_pin_constraint -pin_names [get_ports {rst_n axi_rst_n scan_*}] -region bottom:*
