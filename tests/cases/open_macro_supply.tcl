read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# M4 TO M5 VIAS OF ONE MACRO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set via [$box getBlockVia]
    if {[$box isVia] && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M4"
        && [$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
        && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      odb::dbSBox_destroy $box
    }
  }
}
