source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
global_connect

# PINS WITHOUT ACCESS
# On this database the router can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO left routed, well away from the strip.
# That net loses its wires and the router starts again. The pins found are
# kept in a file, so that a later run of this step unroutes them from the
# start.
set access_file $::env(RESULTS_DIR)/5_2_route_access.txt

proc unroute_pins {names} {
  set count 0
  foreach name $names {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set known {}
if {[file exists $access_file]} {
  set source [open $access_file]
  set known [split [string trim [read $source]] "\n"]
  close $source
  utl::info FLW 975 "[unroute_pins $known] nets unrouted for [llength $known] pins listed in $access_file"
}

# SIGNAL WIRES
# Every signal net is routed again from its guides, as in the base's routed
# repair: with the old wires kept, the base's router stopped on DRT-1231 at
# scan enable pins of untouched nets and then stalled at 579 markers on the
# clock trunk and tap nets.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
utl::info FLW 978 "$unrouted nets unrouted"

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set attempt 1
while {true} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  if {$attempt >= 4 || [llength $pins] == 0} {
    error $message
  }
  set out [open $access_file a]
  puts $out [join $pins "\n"]
  close $out
  utl::info FLW 976 "attempt $attempt stopped on [llength $pins] pins without access; [unroute_pins $pins] nets unrouted"
  incr attempt
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 977 "Nets are left unrouted after the strip's detailed route."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
