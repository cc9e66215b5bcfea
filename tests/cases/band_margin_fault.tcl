# A VSS strap on M7 half a track pitch beside the first band, which the
# floorplan's band check must reject.
read_db $::env(CHECK_ODB)
source $::env(FLOORPLAN_PLAN)/plan.tcl
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set x [expr {[ord::microns_to_dbu [lindex $::plan_bands 0 1]] + [$m7 getPitch] / 2}]
set die [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $m7 $x [$die yMin] [expr {$x + [$m7 getWidth]}] [$die yMax] STRIPE
source [file join [file dirname [info script]] .. .. flow post_pdn.tcl]
