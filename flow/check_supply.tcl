# SUPPLY PINS
# Every supply pin of every instance, macros and taps included, must be on a
# supply net after global_connect.
global_connect
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 950 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 951 "$open supply pins are not connected"
}

# GRID
# Each supply net must reach every placed instance from its block pins.
# Before placement only the macros and taps are placed, and the check is
# limited to them.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set mode [expr {$unplaced > 0 ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$mode -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
utl::info FLW 952 "supply: every supply pin connected, VDD and VSS grids connected"
