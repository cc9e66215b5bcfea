# The global router takes the routes of every net from the database's
# guides only when a session starts, so the repair runs in a session of its
# own after the nets in scope were routed globally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_place.odb 4_place.sdc
source [file join [file dirname [info script]] strip_procs.tcl]
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_pins [net_pins]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# SCOPE
set scope [dict create]
set source [open $::env(RESULTS_DIR)/4_place_scope.txt]
foreach name [split [string trim [read $source]] "\n"] {
  dict set scope [$block findInst $name] 1
}
close $source
set open_nets [dict create]
foreach inst [dict keys $scope] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open_nets $net 1
    }
  }
}

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Sizing and buffering only: no pin swaps, clones or removed buffers, which
# would change the logic that the base was proved with. Cells and nets out
# of scope are held with dont_touch. The cells are let go for the hold
# repair, which stops with RSZ-3009 when every load of a net that it
# buffers is held, and which only adds buffers on the nets in scope.
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $scope $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}

# NEW AND RESIZED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 973 "[llength $changed] cells added or resized by the repair"
legalize $changed
check_placement -verbose

# NETS ROUTED AGAIN
set rerouted {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend rerouted [$block findNet $name]
  }
}
utl::info FLW 974 "[llength $rerouted] nets changed by the repair, [unroute $rerouted] of them still had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
