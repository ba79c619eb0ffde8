# Deliberate test damage: turns the west body macro to R0 and moves one spine
# pin to the north edge, so that the floorplan check must fail
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_body_buffer.u_low.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
set pin [lindex [[$block findBTerm "spine_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 40000 [expr {$top - 240}] 40024 $top
write_db $::env(DAMAGED_ODB)
