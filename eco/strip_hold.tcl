source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/5_5_eco_vt.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
source $::env(SBT_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]

proc hold_report {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      puts [format "eco hold %s %s %s wns %.1f ps tns %.1f ps" $stage $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  foreach {side check} {max setup min hold} {
    puts [format "eco hold %s endpoints failing %s %d" $stage $check [sta::endpoint_violation_count $side]]
  }
}

# The next slower flavour of a master, or "" for RVT and cells without one.
proc slower_master {master} {
  set name [$master getName]
  if {[regexp {^(.*)_SL$} $name -> base]} {
    set twin ${base}_L
  } elseif {[regexp {^(.*)_L$} $name -> base]} {
    set twin ${base}_R
  } else {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return ""
  }
  return $found
}

proc endpoint_hold {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
  return [sta::time_sta_ui [$path_end slack]]
}

# A swap stands only if it raises the endpoint's hold slack, keeps the worst
# hold slack of the block, and keeps worst setup at or above the lesser of
# its value before and the setup margin.
proc try_swap {inst pin} {
  set master [$inst getMaster]
  set twin [slower_master $master]
  if {$twin eq ""} {
    return 0
  }
  set before [endpoint_hold $pin]
  set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  $inst swapMaster $twin
  if {[endpoint_hold $pin] <= $before
      || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $worst_before
      || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::setup_floor} {
    $inst swapMaster $master
    return 0
  }
  incr ::swapped
  puts "eco hold swap [$inst getName] [$master getName] -> [$twin getName]"
  return 1
}

set margin $::env(STRIP_HOLD_MARGIN)
set ::setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $::env(ECO_SETUP_MARGIN))}]
set ::swapped 0
hold_report input

# HOLD
# The data cells of the worst hold path are swapped one flavour slower, from
# its startpoint on, until the path meets the margin or has no cell left to
# swap. Sequential cells and clock buffers keep their flavour, since a swap
# there moves the tree's arrivals.
set stuck {}
for {set round 0} {$round < 400} {incr round} {
  set target ""
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -sort_by_slack] {
    if {[sta::time_sta_ui [$path_end slack]] >= $margin} {
      break
    }
    if {[lsearch -exact $stuck [get_full_name [$path_end pin]]] < 0} {
      set target $path_end
      break
    }
  }
  if {$target eq ""} {
    break
  }
  set endpoint [$target pin]
  set changed 0
  foreach point [get_property $target points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set output_net [[sta::sta_to_db_pin $pin] getNet]
    if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
      continue
    }
    if {[try_swap $inst $endpoint]} {
      set changed 1
      break
    }
  }
  if {!$changed} {
    lappend stuck [get_full_name $endpoint]
    puts "eco hold stuck [get_full_name $endpoint]"
  }
}

hold_report swapped
puts "eco hold cells swapped $::swapped"
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
