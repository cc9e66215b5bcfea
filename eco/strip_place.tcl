source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_outline.odb 1_outline.sdc
source [file join [file dirname [info script]] strip_procs.tcl]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]

# CELLS OF THE CEDED STRIP
set strip_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $core_top} {
    lappend strip_cells $inst
  }
}
utl::info FLW 970 "[llength $strip_cells] cells lie above the new core edge at [ord::dbu_to_microns $core_top] um"

remove_fillers
legalize $strip_cells

# REPAIR SCOPE
# The cells in scope are the moved cells and every cell on a net that lost
# its wires with the strip. The repair may change them and their nets, and
# leaves the rest of the routed base as it was.
set touched_nets [dict create]
foreach inst $strip_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets $net 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set touched_nets $net 1
  }
}
set scope [dict create]
foreach net [dict keys $touched_nets] {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set scope [$iterm getInst] 1
    }
  }
}
set out [open $::env(RESULTS_DIR)/4_place_scope.txt w]
foreach inst [dict keys $scope] {
  puts $out [$inst getName]
}
close $out
utl::info FLW 971 "[dict size $scope] cells in scope on [dict size $touched_nets] nets changed by the strip"

# GLOBAL ROUTE
# The global router leaves nets with wires as they are, and the resizer
# reads those wires. Every net of a cell in scope therefore loses its wires
# first, so that the router and the resizer see its present pins. The
# router counts only the nets that it routes, not the wires of the others,
# and its overflow passes stopped with a range error
# (vector::_M_range_check) on such a database. It runs without them, and
# the few gcells left over capacity are left to the detailed router.
set open_nets [dict create]
foreach inst [dict keys $scope] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open_nets $net 1
    }
  }
}
utl::info FLW 972 "[unroute [dict keys $open_nets]] nets unrouted on the cells in scope"
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_strip.rpt

orfs_write_db $::env(RESULTS_DIR)/4_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_place.sdc
