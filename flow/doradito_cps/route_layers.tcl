# Doradito-CPS routing layers of the routing stages
# The global router gives the clock range only to clock nets that drive no register or macro clock pin: the
# spine, quarter and tap nets and the clock tree levels above the leaf buffers. Leaf nets take the signal range.
# Only M6 and M7 carry the trunk's wide-wire rule (clock.tcl), and with M4 in the clock range the release run's
# global routes (flow ab9e0ad) put 34 um of clk_spine1_out, the arm to clk_quarter_2, on M4 at the minimum width,
# across the 10 x 20 um patch (x 65-75 um, y 225-245 um, 26 pins per um2 against 9 on the die) where its detailed
# routing stalled at 163 violations; s5's global routes kept that arm on M6 and its routing ended clean.
set min_trunk_layer M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_trunk_layer-$max_routing_layer
