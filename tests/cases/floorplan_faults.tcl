read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# MACRO IN THE KEEP-OUT AND FACING WEST
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *lane* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [[$inst getBBox] xMin] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
    break
  }
}

# WEST PIN ABOVE THE CEILING
set bpin [lindex [[$block findBTerm leg_valid] getBPins] 0]
$bpin setPlacementStatus PLACED
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set y [expr {[$core yMax] - 2000}]
odb::dbBox_create $bpin $layer 0 $y 240 [expr {$y + 24}]

# BROKEN SCAN CHAIN
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# MISSING M7 BAND
odb::dbObstruction_destroy [lindex [$block getObstructions] 0]

write_db $::env(BAD_ODB)
