# ROUTED REPAIR
# Setup and hold are repaired once more on the routed database, against
# parasitics extracted from its wires, and only the nets that the repair
# touched are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(SBT_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)

proc sbt_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc sbt_report {label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts [format "eco %s %s %s wns %.1f ps tns %.1f ps" $label $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
}

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
sbt_report before

# REPAIR
set before [sbt_net_signatures]
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
sbt_report repaired

# ROUTING OF THE TOUCHED NETS
# A net whose pins changed or moved loses its wires, and the router takes it
# up again from a fresh global route.
set after [sbt_net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
utl::info FLW 960 "$touched nets routed again after the repair"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
sbt_report routed

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
