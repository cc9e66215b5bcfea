source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_procedures_only 1
source [file join [file dirname [info script]] eco_repair.tcl]

# HOLD AT THE INPUT PORTS, AS SIGN-OFF TIMES IT
# The port budgets count from a reference pin, the register nearest the
# mean clock arrival (the SDC's at_mean_arrival). With both corners loaded,
# as in every repair of the flow, the SDC picks the register that is
# nearest at the worse of the two; sign-off loads one corner a session and
# picks the nearest at that corner. The two references differ, and so does
# the hold that each reads at an input port: on t4 the flow read 6.4 ps at
# FF after the clock balance's route, and sign-off 3.8 ps at leg_data[33],
# with 7 ports under the 6 ps that the block keeps for the top, all
# captured on clkbuf_tap_48, which the balance had delayed. This stage
# loads the fast corner alone (CORNERS=fast), so that the SDC picks the
# reference that sign-off picks, and puts PORT_HOLD_CELL in front of each
# register input whose hold from an input port is under PORT_HOLD_MARGIN,
# one cell at a time, at most PORT_HOLD_CELLS an input. The cells' nets are
# then routed around all other wires by the routed repair's route step,
# which reports setup and hold at both corners, and the stage's last
# session measures the ports again at FF alone.
#
# The stage runs twice a revision. Its first pass reads the clock balance's
# database before that stage's route (PORT_HOLD_OUTPUT names the database
# that the balance's route then reads), with the balance's input extraction
# and estimates for the nets that the balance unrouted, so that one route
# serves both. Its second pass reads the balance's routed database with its
# own extraction and adds cells only where a port still reads under its
# margin after that route; with none to add, it writes no database and the
# stage takes the balance's routed result as it is, with no route of its own.
# PORT_HOLD_CELLS caps the cells in front of one input over both passes.
set input $::env(PORT_HOLD_INPUT)
set spef $::env(PORT_HOLD_SPEF)
set margin $::env(PORT_HOLD_MARGIN)
set output [expr {[info exists ::env(PORT_HOLD_OUTPUT)] ? $::env(PORT_HOLD_OUTPUT) : "5_8_port_hold_grt.odb"}]

proc port_hold_ends {limit} {
  sta::find_timing_paths -path_delay min -from [all_inputs] -slack_max $limit -group_path_count 100000 \
    -endpoint_path_count 1
}

proc port_hold_report {stage} {
  set worst 1e9
  set where ""
  set under 0
  foreach path_end [port_hold_ends 1e9] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name [$path_end pin]]
    }
    if {$slack < $::margin} {
      incr under
    }
  }
  if {$where eq ""} {
    utl::error FLW 968 "No hold path from an input port was found."
  }
  puts [format "port hold %s fast hold from inputs wns %.1f ps at %s, under %s ps %d" $stage $worst $where \
    $::margin $under]
}

if {[env_var_equals PORT_HOLD_STEP report]} {
  eco_load $input $spef
  port_hold_report routed
  exit
}

# Nets without wires (the balance's changes, on its database before the
# route) are estimated from their placement, as the balance estimated them.
eco_load $input $spef
set block [ord::get_db_block]
# OpenROAD 26Q2's estimate_parasitic_net reads the estimator's block and
# crashes without it (signal 11 in computeAverageCutResistance). A resizer
# command sets the block for the length of its own edit and then drops the
# estimator's database callbacks; a whole-design estimate sets the block
# too but leaves the callbacks on, so that every later edit outside the
# resizer (fillers removed, a feed moved) marks its nets, and the next
# resizer command stops on them (EST-0104, inconsistent parasitics state).
# So an estimate with the detailed-routing source, which changes no
# parasitics, sets the block, and a resizer command with nothing to do,
# remove_buffers on a macro, drops the callbacks again. The extraction read
# above stands for every routed net.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement
set probe ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set probe $inst
    break
  }
}
if {$probe eq ""} {
  utl::error FLW 996 "No macro to end the estimator's callbacks with."
}
rsz::remove_buffers_cmd [list [sta::find_instance [$probe getName]]]
set estimated 0
foreach net [eco_unrouted] {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  incr estimated
}
puts "port hold nets estimated without wires $estimated"
remove_fillers
set cells_before [eco_cells]
set pins_before [eco_net_pins]
port_hold_report input

set master [[ord::get_db] findMaster $::env(PORT_HOLD_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 969 "$::env(PORT_HOLD_CELL) is not in the libraries."
}
set micron [$block getDbUnitsPerMicron]
set added 0
proc port_hold_slack {pin} {
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
}

# Cells that an earlier pass put in front of the input
proc port_hold_cells_before {pin} {
  set count 0
  set iterm [sta::sta_to_db_pin $pin]
  while {$count < 10} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match port_hold* [[$driver getInst] getName]]} {
      break
    }
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
  return $count
}

# The endpoints are taken by name first, since a new cell invalidates the
# timer's paths.
set starts {}
foreach path_end [port_hold_ends $margin] {
  lappend starts [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
foreach entry $starts {
  lassign $entry name start
  set pin [get_pins $name]
  set before [port_hold_cells_before $pin]
  for {set count $before} {$count < $::env(PORT_HOLD_CELLS)} {incr count} {
    if {[port_hold_slack $pin] >= $margin} {
      break
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins [list $pin] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name port_hold -net_name port_hold_net]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
      }
    }
    incr added
  }
  puts [format "port hold %s: %.1f to %.1f ps, %d cells, %d from an earlier pass" $name $start \
    [port_hold_slack $pin] [expr {$count - $before}] $before]
}
port_hold_report repaired

if {$added == 0} {
  puts "port hold cells added 0 area 0.00 um2"
  puts "port hold nets unrouted 0: no database written"
  exit
}

# PLACEMENT OF THE NEW CELLS
# Every cell that was there before is locked, so the legalizer moves only
# the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set area [expr {$added * [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
puts [format "port hold cells added %d area %.2f um2" $added $area]

# NETS ROUTED AGAIN
set unrouted [eco_unroute_changed $pins_before]
puts "port hold nets unrouted $unrouted, to route [llength [eco_unrouted]]"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname $output].rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
foreach net [eco_unrouted] {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 970 "[$net getName] has neither wires nor a global route."
  }
}
orfs_write_db $::env(RESULTS_DIR)/$output
