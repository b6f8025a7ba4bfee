# Route one signal net across the die on M8
set block [ord::get_db_block]
set net [[$block findBTerm cmd_valid] getNet]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [expr {[$die xMin] + 10000}] $y
$encoder addPoint [expr {[$die xMax] - 10000}] $y
$encoder end
puts "Routed [$net getName] on M8"
