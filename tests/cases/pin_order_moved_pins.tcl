# Top with canceller pins moved and removed

# Read the routed top
set source $::env(PIN_ORDER_SOURCE)
set target $::env(PIN_ORDER_BAD)
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move res_ready to the north edge, 100 um from the east corner
set pin [lindex [[$block findBTerm res_ready] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer Metal2]
set x [expr {[$die xMax] - round(100.0 * $dbu)}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $dbu}] [expr {$x + round(0.3 * $dbu)}] [$die yMax]
puts "pin_order_moved_pins: res_ready moved to the north edge"

# Remove the pin of pt2_q[7]
odb::dbBPin_destroy [lindex [[$block findBTerm {pt2_q[7]}] getBPins] 0]
puts "pin_order_moved_pins: pt2_q\[7\] has no pin"

write_db $target
puts "pin_order_moved_pins: wrote $target"
