# TAP BALANCE
# Every tap's registers are brought to the mean arrival of the latest tap
# at SS, measured with the clock nets globally routed alone. A tap that is
# early by more than half a delay cell gets a chain of CLOCK_DELAY_CELL in
# front of it. Taps of ungated registers are early by about one clock gate,
# the others by their trunk and tree depth. The changed nets are routed
# again incrementally after each round, since a second full route in one
# session stops the global router (GRT-0226), and the delay cells are
# legalized only at the end.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

proc sbt_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_tap_[0-9]+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  if {[llength $taps] == 0} {
    utl::error FLW 950 "no clock tap found"
  }
  return $taps
}

# Mean SS arrival of each tap's registers in ps, as {tap mean count}.
proc sbt_tap_arrivals {} {
  set tap_of [dict create]
  foreach tap [sbt_taps] {
    foreach net [sbt_tree_nets [[$tap findITerm Y] getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict set tap_of [[$iterm getInst] getName] [$tap getName]
        }
      }
    }
  }
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk]} {
    utl::error FLW 951 "no register latency found for clk"
  }
  set times [dict create]
  dict for {pin corners} [dict get $all clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $tap_of $name]} {
      utl::error FLW 952 "register $name is under no tap"
    }
    dict lappend times [dict get $tap_of $name] [sta::time_sta_ui [dict get $corners slow]]
  }
  set found {}
  dict for {tap values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend found [list $tap $mean [llength $values]]
  }
  return $found
}

# CLOCK SLEW
# Drivers are resized or split ahead of the balance, so that the routed
# repair can leave the clock nets to the tree. A second pass takes up nets
# that the larger loads of the first pushed over.
source [file join [file dirname [info script]] clock_slew.tcl]
sbt_route_clocks
sbt_clock_slew_report routed
foreach pass {1 2} {
  lassign [sbt_clock_slew_resize] resized over
  global_route -start_incremental
  set split [sbt_clock_slew_split $over]
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 970 "clock slew pass $pass: $resized drivers resized, $split nets split"
}
if {[sbt_clock_slew_report repaired] > 0} {
  utl::warn FLW 971 "clock nets stay over $::env(CLOCK_SLEW_LIMIT) ps after the slew repair"
}

set step $::env(CLOCK_DELAY_STEP)
set added [dict create]
set inserted 0
for {set round 0} {1} {incr round} {
  set arrivals [sbt_tap_arrivals]
  set means [lmap entry $arrivals {lindex $entry 1}]
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  # The target is the latest tap of the first round. Taken afresh each
  # round, it would climb by the cells that overshoot.
  if {$round == 0} {
    set target $latest
  }
  utl::info FLW 953 [format "tap balance round %d: %d taps, means %.1f to %.1f ps, %d delay cells so far" \
    $round [llength $arrivals] $earliest $latest $inserted]

  # The step is measured from the taps that were delayed in the last round.
  # The first round inserts only part of each chain, since a cell too many
  # cannot be taken back.
  set share 1.0
  if {$round == 0} {
    set share 0.6
  } else {
    set drift {}
    foreach entry $arrivals {
      lassign $entry tap mean
      if {![dict exists $added $tap]} {
        lappend drift [expr {$mean - [dict get $before $tap]}]
      }
    }
    set drift [expr {[llength $drift] ? [tcl::mathop::+ {*}$drift] / [llength $drift] : 0.0}]
    set gain 0.0
    set cells 0
    foreach entry $arrivals {
      lassign $entry tap mean
      if {[dict exists $added $tap]} {
        set gain [expr {$gain + $mean - [dict get $before $tap] - $drift}]
        incr cells [dict get $added $tap]
      }
    }
    if {$cells > 0} {
      set step [expr {max(5.0, $gain / $cells)}]
    }
    utl::info FLW 954 [format "delay cell step %.1f ps over %d cells, undelayed taps moved %.1f ps" $step $cells $drift]
  }
  if {$latest - $earliest <= $::env(CLOCK_TAP_TOLERANCE) || $round == $::env(CLOCK_BALANCE_ROUNDS)} {
    break
  }

  global_route -start_incremental
  set before [dict create]
  set added [dict create]
  foreach entry $arrivals {
    lassign $entry tap mean
    dict set before $tap $mean
    set count [expr {int(round($share * ($target - $mean) / $step))}]
    if {$count <= 0} {
      continue
    }
    set buffer [$block findInst $tap]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    lassign [sbt_pin_point $input] - x y
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $delay_master "[string map {clkbuf clkdelay} $tap]_${round}_$index"]
      set net [sbt_new_net "[string map {clkbuf clknet_delay} $tap]_${round}_$index"]
      sbt_place $cell [list $x $y]
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      set feed $net
    }
    $input connect $feed
    dict set added $tap $count
    incr inserted $count
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set spread {}
foreach entry [sbt_tap_arrivals] {
  lassign $entry tap mean count
  utl::info FLW 955 [format "%s: %d registers, mean %.1f ps" $tap $count $mean]
}
utl::info FLW 956 "tap balance: $inserted delay cells"
