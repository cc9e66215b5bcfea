source $::env(FLOORPLAN_PLAN)/plan.tcl

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::plan_halo]

# PLACES
# Overlaps are let through here and reported with the other faults below.
foreach {name place} $::plan_macros {
  lassign $place x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 920 "macro $name of the floorplan plan is not in the design"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact -allow_overlap
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# LEGALITY
# Every macro must lie inside the core, on the site and row grid and on the
# manufacturing grid, and overlap no other macro.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    utl::warn FLW 921 "macro $name is not placed"
    incr illegal
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 922 "macro $name lies outside the core"
    incr illegal
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 923 "macro $name at [$box xMin] [$box yMin] is off the placement grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      utl::warn FLW 924 "macros $name and [$other getName] overlap"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  utl::error FLW 925 "$illegal macro placement faults"
}
utl::info FLW 926 "[llength $macros] macros placed legally"
