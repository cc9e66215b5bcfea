source $::env(FLOORPLAN_PLAN)/plan.tcl
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# PINS
# Pins are fixed here, so the pin placer of the placement stage leaves them.
foreach {name place} $::plan_pins {
  lassign $place side layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 930 "pin $name of the floorplan plan is not a port"
  }
  if {$side in {west east}} {
    set size {0.240 0.024}
  } else {
    set size {0.024 0.240}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 931 "port [$bterm getName] has no place in the floorplan plan"
  }
}

# RESERVED M7 BANDS
# The order-book bus of the top crosses the block north to south on these
# tracks, so they carry no wire of the block over the full die height.
set m7 [$tech findLayer M7]
foreach band $::plan_bands {
  lassign $band x1 x2
  odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x1] [$die yMin] \
    [ord::microns_to_dbu $x2] [$die yMax]
}
utl::info FLW 932 "[llength $::plan_bands] M7 bands of $::plan_band_width um reserved"

# NORTHERN STRIP
# The strip that the reduced revision cedes is kept free in global placement,
# so that the ECO moves few cells. The blockage is soft because the detailed
# placer counts the taps under a density-limited one as outside their rows.
create_blockage -region $::plan_strip -soft

# CONSTRAINTS
source [file join [file dirname [info script]] check_constraints.tcl]
