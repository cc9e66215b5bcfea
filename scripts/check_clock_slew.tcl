set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb_path $::env(CHECK_ODB)
} else {
  set odb_path $::env(RESULTS_DIR)/6_final.odb
}

# MODES
# OpenSTA here times one mode a session, so each mode SDC is measured by a
# session of its own and this one gathers the results.
if {![info exists ::env(CLOCK_SLEW_SDC)]} {
  set sdc_files [list $project_dir/constraints/func.sdc $project_dir/constraints/shift.sdc]
  if {[info exists ::env(CLOCK_SLEW_SDCS)]} {
    set sdc_files $::env(CLOCK_SLEW_SDCS)
  }
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  set script [file normalize [info script]]
  set failed 0
  set limited 0
  foreach sdc $sdc_files {
    set ::env(CLOCK_SLEW_SDC) [file normalize $sdc]
    set code [catch {exec -ignorestderr $openroad -no_init -no_splash -exit -threads $threads $script 2>@1} \
      output options]
    set lines [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL|NONE|LIMIT) }]
    puts [join $lines \n]
    if {[lsearch -regexp $lines {^LIMIT }] >= 0} {
      incr limited
    }
    if {[lsearch -regexp $lines {^FAIL }] >= 0} {
      set failed 1
    } elseif {$code != 0 || [lsearch -regexp $lines {^(NONE|LIMIT) }] < 0} {
      puts [join [lrange [split $output \n] end-20 end] \n]
      puts "FAIL  clock slew [file tail $sdc] did not complete (exit [lindex [dict get $options -errorcode] end])"
      set failed 1
    }
  }
  if {$failed} {
    puts "check_clock_slew: FAIL"
    exit 1
  }
  if {$limited == 0} {
    puts "N/A  clock slew: no mode SDC ([join [lmap sdc $sdc_files {file tail $sdc}] {, }]) sets a\
      clock-path transition limit (set_max_transition on a clock), so the clock tree has no slew limit to meet"
    puts "check_clock_slew: N/A"
    exit 0
  }
  puts "check_clock_slew: PASS"
  exit 0
}

# ONE MODE
set mode [file rootname [file tail $::env(CLOCK_SLEW_SDC)]]
foreach path [list $odb_path $::env(CLOCK_SLEW_SDC)] {
  if {![file exists $path]} {
    puts "FAIL  clock slew $mode: $path does not exist"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_path

# Every clock limit that the SDC sets is noted on its way to OpenSTA. A
# limit without -clock_path or -data_path covers both kinds of path.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set original $args
  sta::parse_key_args set_max_transition args keys {} flags {-clock_path -data_path -rise -fall}
  lassign $args slew objects
  if {[info exists flags(-clock_path)] || ![info exists flags(-data_path)]} {
    sta::parse_clk_cell_port_args $objects clocks cells ports
    set edges {rise fall}
    if {[info exists flags(-rise)] != [info exists flags(-fall)]} {
      set edges [expr {[info exists flags(-rise)] ? "rise" : "fall"}]
    }
    foreach clock $clocks {
      foreach edge $edges {
        dict set ::clock_limits [sta::get_name $clock] $edge $slew
      }
    }
  }
  ::sdc_set_max_transition {*}$original
}

# The SDC propagates the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
if {[dict size $clock_limits] == 0} {
  puts "NONE  clock slew $mode: [file tail $::env(CLOCK_SLEW_SDC)] sets no clock-path transition limit"
  exit 0
}
dict for {clock edges} $clock_limits {
  puts "LIMIT clock slew $mode: $clock [join [lmap {edge slew} $edges {string cat "$edge $slew"}] {, }]"
}

# PARASITICS
# The final stage's SPEF where there is one, extraction of a routed database
# without it, and placement estimates before routing.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set spef [file rootname $odb_path].spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, the database has no signal wires"
}

# CLOCK PINS
# Every pin of a clock network: the port, the buffers, inverters, clock gates
# and muxes of the tree, and the register and macro clock pins at its ends.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend clock_pins [sta::get_port_pin $port]
  }
}
set unit [regsub {^1} [sta::unit_scale_suffix time] {}]

# SLEW AT EACH CORNER
foreach corner $::env(CORNERS) {
  set scene [list [sta::find_scene $corner]]
  set checked 0
  set over {}
  set worst ""
  foreach pin $clock_pins {
    set limits {}
    foreach clock [get_property $pin clocks] {
      set name [sta::get_name $clock]
      if {[dict exists $clock_limits $name]} {
        dict for {edge slew} [dict get $clock_limits $name] {
          if {![dict exists $limits $edge] || $slew < [dict get $limits $edge]} {
            dict set limits $edge $slew
          }
        }
      }
    }
    if {[dict size $limits] == 0} {
      continue
    }
    incr checked
    foreach vertex [$pin vertices] {
      dict for {edge limit} $limits {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {$slew > $limit} {
          lappend over [get_full_name $pin]
        }
        if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 3]} {
          set worst [list $slew [get_full_name $pin] $edge $limit]
        }
      }
    }
  }
  set over [lsort -unique $over]
  lassign $worst worst_slew worst_name worst_edge worst_limit
  set detail "$checked clock pins, worst $worst_slew $unit ($worst_edge) at $worst_name against $worst_limit $unit;\
    $parasitics"
  if {$checked == 0} {
    puts "FAIL  clock slew $mode $corner: no clock pin under a limit"
  } elseif {[llength $over] > 0} {
    puts "FAIL  clock slew $mode $corner: [llength $over] of $detail; over: [join [lrange $over 0 4] {, }]"
  } else {
    puts "PASS  clock slew $mode $corner: $detail"
  }
}
